#!/usr/bin/env python3
"""Throughput of the workload and hit runs at merge-buffer depths 16 and 32.

Each depth gets its own copy of the RTL under build/depths/ with
tag_pkg::MB_DEPTH edited, built with the top-level testbench. The script
prints FIGURE lines per depth and exits non-zero when a run fails, a FIGURE
is missing or a figure is below its goal in the limits file.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = {"workload": "miss_throughput", "hit": "hit_throughput"}
DEPTH_LINE = re.compile(r"(localparam\s+int\s+unsigned\s+MB_DEPTH\s*=\s*)\d+(\s*;)")


def goals(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    found = {}
    for goal in limits.get("goal", []):
        name = goal.get("figure", "")
        if name.startswith("bench_") and "min" in goal:
            found[name[len("bench_"):]] = float(goal["min"])
    return found


def macro_models(design):
    """RTL models of the macros, which the design's file list leaves to the kit."""
    found = []
    for macro in design.get("macros") or []:
        pattern = re.compile(rf"^\s*module\s+{macro}\b", re.M)
        matches = [path for path in sorted((ROOT / "rtl").rglob("*.sv")) if pattern.search(path.read_text())]
        if len(matches) != 1:
            sys.exit(f"error: {len(matches)} RTL models of macro {macro}")
        found.append(str(matches[0].relative_to(ROOT)))
    return found


def copy_design(design, depth, target):
    sources = target / "src"
    if sources.exists():
        shutil.rmtree(sources)
    edited = 0
    files = []
    for name in design["files"] + macro_models(design):
        source = ROOT / name
        copy = sources / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if re.search(r"^\s*package\s+tag_pkg\s*;", text, re.M):
            text, count = DEPTH_LINE.subn(rf"\g<1>{depth}\g<2>", text)
            if count != 1:
                sys.exit(f"error: MB_DEPTH found {count} times in {name}")
            edited += 1
        copy.write_text(text)
        files.append(str(copy))
    if edited != 1:
        sys.exit(f"error: tag_pkg found in {edited} design files")
    return files, [str(sources / name) for name in design.get("inc") or []]


def build(design, depth, jobs):
    target = ROOT / "build" / "depths" / f"mb{depth}"
    target.mkdir(parents=True, exist_ok=True)
    files, includes = copy_design(design, depth, target)
    bench = design["bench"]
    includes += [str(ROOT / name) for name in bench.get("inc") or []]
    for name in bench["files"]:
        includes.append(str((ROOT / name).parent))
    objects = target / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "--top-module", bench["top"], "--Mdir", str(objects), "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    command += [f"-I{path}" for path in dict.fromkeys(includes)]
    command += [f"+define+{name}" for name in bench.get("defines") or []]
    command += files + [str(ROOT / name) for name in bench["files"]]
    log = target / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"depth {depth}: build failed, see {log}")
        return None
    return objects / f"V{bench['top']}"


def run(binary, depth, test, period_ns):
    plusargs = [f"+test={test}", f"+period_ns={period_ns:g}"]
    result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True)
    log = binary.parent.parent / f"{test}.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in lines)
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    return passed, figures, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/hbm_tag_ctrl.json")
    parser.add_argument("--limits", default="signoff/hbm_tag_ctrl.limits.toml")
    parser.add_argument("--depths", default="16,32")
    parser.add_argument("--runs", default="workload,hit")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    period_ns = float(design["clocks"][0]["period_ns"])
    targets = goals(ROOT / args.limits)
    failures = []

    for depth in [int(value) for value in args.depths.split(",")]:
        binary = build(design, depth, args.jobs)
        if binary is None:
            failures.append(f"depth {depth}: build failed")
            continue
        for test in args.runs.split(","):
            passed, figures, log = run(binary, depth, test, period_ns)
            if not passed:
                failures.append(f"depth {depth}: run {test} failed, see {log}")
            figure = RUNS.get(test, test)
            if figure not in figures:
                failures.append(f"depth {depth}: run {test} printed no FIGURE {figure}")
                continue
            value = figures[figure]
            print(f"FIGURE {figure}_depth{depth} {value:.4f}")
            if figure in targets and value < targets[figure]:
                failures.append(f"depth {depth}: {figure} {value:.4f} below the goal of {targets[figure]}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    sys.exit(main())
