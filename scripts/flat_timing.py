#!/usr/bin/env python3
"""Flat timing of hbm_tag_ctrl and its partitions in every mode and corner (scripts/flat_timing.tcl in sta)."""
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
RESULT = re.compile(r"^RESULT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) unannotated (\d+)$", re.M)
BOUNDARY = re.compile(r"^BOUNDARY (\S+) (\S+) (\S+) (in|out) (setup|hold) (\S+) (\S+) (\S+)$", re.M)
BALANCE = re.compile(r"^BALANCE (\S+) (\S+) (\S+) (\S+)$", re.M)


# Sign-off names its parasitics by the kit's corner
KIT_CORNERS = {"slow": "SS", "fast": "FF"}


def run_session(args, mode, corner, view=False):
    out = args.out / "views" if view else args.out
    env = dict(os.environ)
    flow_home = env.get("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    env.setdefault("PLATFORM_RUN", "build/flow/platform")
    env.setdefault("VT_LIST", "LVT RVT SLVT")
    env.update({
        "SDC_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORTS": str(out),
        "FLAT_TOP_NETLIST": str(args.top_netlist),
        "FLAT_PARTITION_NETLIST": str(args.partition_netlist),
        "FLAT_NO_SPEF": "1" if args.no_spef else "0",
        "FLAT_IDEAL_CLOCKS": "1" if args.ideal_clocks else "0",
    })
    if not args.no_spef:
        env["FLAT_TOP_SPEF"] = args.top_spef.format(corner=corner, kit_corner=KIT_CORNERS[corner])
        env["FLAT_PARTITION_SPEF"] = args.partition_spef.format(corner=corner, kit_corner=KIT_CORNERS[corner])
    if view:
        env["FLAT_PARTITION_VIEW"] = args.partition_view.format(corner=corner)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{mode}_{corner}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                                    env=env, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"could not start sta ({error})"
    return mode, corner, status, time.monotonic() - start, log


def read_pins(path):
    """{(partition, pin, check): (direction, slack in ps)} from a session's boundary pin table."""
    table = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            for check in ("setup", "hold"):
                if row[check] != "INF":
                    table[row["partition"], row["pin"], check] = (row["direction"], float(row[check]))
    return table


def compare_views(args, mode, corner, failures):
    """Setup at the boundary pins with the views against flat timing; hold is shown, not judged."""
    paths = [args.out / f"{mode}_{corner}.pins.tsv", args.out / "views" / f"{mode}_{corner}.pins.tsv"]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        failures.append(f"{mode}/{corner}: no boundary pin table {', '.join(missing)}")
        return
    flat, views = (read_pins(path) for path in paths)
    for check in ("setup", "hold"):
        near = {key: value for key, value in flat.items() if key[2] == check and value[1] < args.view_window}
        compared = {key: (value, views[key][1]) for key, value in near.items() if key in views}
        print(f"\n{mode}/{corner} {check}: {len(compared)} boundary pins with a flat slack below "
              f"{args.view_window:g} ps, flat against the views (ps)")
        print(f"{'partition':13} {'pin':26} {'pins':4} {'flat':>8} {'views':>8} {'views-flat':>10}")
        worst = {}
        for (partition, pin, _), ((direction, slack), view) in compared.items():
            key = (partition, direction)
            if key not in worst or slack < worst[key][1]:
                worst[key] = (pin, slack, view)
        for (partition, direction), (pin, slack, view) in sorted(worst.items()):
            print(f"{partition:13} {pin:26} {direction[:3]:4} {slack:8.1f} {view:8.1f} {view - slack:10.1f}")
        apart = sorted(((view - slack, key) for key, ((_, slack), view) in compared.items()), key=lambda item: -abs(item[0]))
        beyond = sum(1 for item in apart if abs(item[0]) > args.view_tolerance)
        if apart:
            difference, (partition, pin, _) = apart[0]
            print(f"largest difference {difference:+.1f} ps at {partition}/{pin}; {beyond} pins beyond {args.view_tolerance:g} ps")
        if check == "hold":
            print("hold is not judged: only the fast view's clock-to-output arcs are the shortest paths")
            continue
        if beyond:
            failures.append(f"{mode}/{corner}: the views misjudge {check} at {beyond} boundary pins, "
                            f"worst {apart[0][1][0]}/{apart[0][1][1]} by {apart[0][0]:+.1f} ps")
        lost = [key for key in near if key not in views]
        if lost:
            failures.append(f"{mode}/{corner}: {len(lost)} boundary pins have no {check} path with the views, "
                            f"first {lost[0][0]}/{lost[0][1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, default=Path("build/signoff/hbm_tag_ctrl/layout/final.v"))
    parser.add_argument("--partition-netlist", type=Path, default=Path("build/signoff/tag_partition/layout/final.v"))
    parser.add_argument("--top-spef", default="build/signoff/hbm_tag_ctrl/parasitics/{kit_corner}.spef")
    parser.add_argument("--partition-spef", default="build/signoff/tag_partition/parasitics/{kit_corner}.spef")
    parser.add_argument("--no-spef", action="store_true", help="development only: time without parasitics, never a pass")
    parser.add_argument("--ideal-clocks", action="store_true", help="development only: for netlists without a clock tree")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--min-slack", type=float, default=0.0, help="least setup and hold slack in ps")
    parser.add_argument("--jobs", type=int, default=3, choices=(1, 2, 3))
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each session")
    parser.add_argument("--out", type=Path, default=Path("build/flatir/flat_timing"))
    parser.add_argument("--partition-view",
                        help="the partition's Liberty view, {corner} for the corner: each session is repeated with "
                             "the views, as the top's sign-off sees them, and the boundary pins' slacks compared")
    parser.add_argument("--view-tolerance", type=float, default=5.0, help="largest difference in ps at a boundary pin")
    parser.add_argument("--view-window", type=float, default=100.0,
                        help="boundary pins compared: those with a flat slack below this, in ps")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in list(args.out.glob("*.rpt")) + list(args.out.glob("*.tsv")) + list(args.out.glob("views/*")):
        stale.unlink()
    views = [True] if args.partition_view else []
    sessions = [(mode, corner, view) for mode in args.modes for corner in args.corners for view in [False] + views]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(args, *session), sessions))
    view_runs = [run for run, session in zip(runs, sessions) if session[2]]
    runs = [run for run, session in zip(runs, sessions) if not session[2]]

    failures = []
    results = {}
    boundary = []
    balance = []
    for mode, corner, status, seconds, log in runs:
        text = log.read_text(errors="replace")
        found = [match for match in RESULT.finditer(text) if match.group(1, 2) == (mode, corner)]
        if status != 0 and not re.search(r"^FAIL flat_timing", text, re.M) or not found:
            error = re.findall(r"^Error: .*$", text, re.M)
            failures.append(f"{mode}/{corner} did not run ({status}{'; ' + error[-1] if error else ''}), see {log}")
            continue
        results[mode, corner] = [match for match in found[0].groups()[2:]] + [seconds]
        # The session judges more than the figures read here (registers without a clock)
        if status != 0:
            failures += [f"{mode}/{corner}: {line}" for line in re.findall(r"^FAIL flat_timing .*$", text, re.M)]
        boundary += [match.groups() for match in BOUNDARY.finditer(text) if match.group(1, 2) == (mode, corner)]
        balance += [match.groups() for match in BALANCE.finditer(text) if match.group(1, 2) == (mode, corner)]

    def slack(value):
        return float("inf") if value == "INF" else float(value)

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'unannotated':>11} {'time':>6}")
    for (mode, corner), (setup_wns, setup_tns, hold_wns, hold_tns, unannotated, seconds) in sorted(results.items()):
        print(f"{mode:6} {corner:6} {setup_wns:>10} {setup_tns:>10} {hold_wns:>10} {hold_tns:>10} {unannotated:>11} {seconds:5.0f}s")
        for check, value in (("setup", setup_wns), ("hold", hold_wns)):
            if slack(value) < args.min_slack:
                failures.append(f"{mode}/{corner} {check} WNS {value} ps is below {args.min_slack:g} ps")
        if int(unannotated) > 0:
            failures.append(f"{mode}/{corner} has {unannotated} drivers without parasitics")

    print("\nWorst paths across the partition boundary (ps)")
    print(f"{'mode':6} {'corner':6} {'partition':13} {'pins':4} {'check':5} {'slack':>8}  startpoint -> endpoint")
    worst = {}
    for mode, corner, partition, direction, check, value, start, end in boundary:
        key = (mode, corner, direction, check)
        if key not in worst or float(value) < float(worst[key][1]):
            worst[key] = (partition, value, start, end)
    for (mode, corner, direction, check), (partition, value, start, end) in sorted(worst.items()):
        print(f"{mode:6} {corner:6} {partition:13} {direction:4} {check:5} {float(value):8.1f}  {start} -> {end}")
    missing = [f"{mode}/{corner}" for mode, corner in results
               if sum(1 for key in worst if key[:2] == (mode, corner)) != 4]
    if missing:
        failures.append(f"no boundary paths reported for {', '.join(missing)}")

    # Reported, not judged: sign-off times every path across the difference
    print("\nMean clock arrival at each partition's registers against the top's (ps)")
    print(f"{'mode':6} {'corner':6} {'partition':13} {'apart':>8}")
    for mode, corner, partition, apart in balance:
        print(f"{mode:6} {corner:6} {partition:13} {float(apart):8.1f}")

    for mode, corner, status, seconds, log in view_runs:
        text = log.read_text(errors="replace")
        if status != 0 and not re.search(r"^FAIL flat_timing", text, re.M) or not RESULT.search(text):
            error = re.findall(r"^Error: .*$", text, re.M)
            failures.append(f"{mode}/{corner} with the views did not run ({status}{'; ' + error[-1] if error else ''}), see {log}")
        elif (mode, corner) in results:
            compare_views(args, mode, corner, failures)

    print(f"\nReports in {args.out}")
    if args.no_spef or args.ideal_clocks:
        failures.append("development run (" + ", ".join(
            name for name, used in (("no parasitics", args.no_spef), ("ideal clocks", args.ideal_clocks)) if used)
            + "), which is never a sign-off result")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"flat_timing: FAIL ({len(failures)} problems)")
        sys.exit(1)
    print(f"flat_timing: PASS, {len(results)} sessions, every slack at least {args.min_slack:g} ps")


if __name__ == "__main__":
    main()
