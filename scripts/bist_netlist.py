#!/usr/bin/env python3
"""Memory BIST on the top and partition netlists, clean and with stuck-at cells, on Icarus Verilog."""

import argparse
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "gate"))
import gatesim  # noqa: E402

CHECK = "bist_netlist"
BENCH = gatesim.ROOT / "tests" / "gate" / "bist_netlist_tb.sv"
FAULT_MODELS = gatesim.ROOT / "tests" / "gate" / "sram_faults.sv"
DRIVEN = ("clk", "hclk", "tck", "rst_n", "hresetn", "trst_n",
          "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready")
MACRO_TYPES = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
TABLE_NAMES = ("u_bank0.u_macro", "u_bank1.u_macro", "u_poison_table.u_macro", "u_quarantine_table.u_macro")
EVENT_BIST = 4


# Macro k of partition n has BIST number 4n + k, and the log SRAMs are 16 and 17
def macro_path(number):
    if number == 16:
        return "u_log_bank_even.u_macro"
    if number == 17:
        return "u_log_bank_odd.u_macro"
    return f"u_partition{number // 4},{TABLE_NAMES[number % 4]}"


# Each run: fail limit, faults as (where, first, last, bit, value, instances),
# and what BIST_STATUS must show. A stuck-at-1 cell fails the r0 reads of
# March C- elements 1, 3 and 5, so a limit of 2 stops the run after the read
# of element 3, with no other read of that cell in flight.
RUNS = {
    "clean": dict(limit=0, faults=[], first=None, count=(0, 0)),
    "single": dict(limit=2, faults=[(macro_path(6), 0x35, 0x35, 40, 1, 1)], first=(6, 0x35), count=(2, 2)),
    # Macro 17 fails at every address from 0x80 in element 1, and macro 9
    # joins at 0x81. Up to nine reads can still be in flight at the limit.
    "limit": dict(limit=5, faults=[(macro_path(17), 0x80, 0xFF, 3, 1, 1), (macro_path(9), 0x81, 0x81, 100, 1, 1)],
                  first=(17, 0x80), count=(5, 14)),
    # One stuck cell at address 0 of every macro: all 18 fail bits arrive in
    # the same cycle, and the count must reach the limit of 18 exactly
    "every": dict(limit=18, faults=[("u_macro", 0, 0, 1, 1, 18)], first=(0, 0x00), count=(18, 18)),
}

# Cycles of each run from its start to its result, to share the runs out
# between the two simulations
CYCLES = {"clean": 3020, "single": 2180, "limit": 980, "every": 740}
FAULT_SLOTS = 4

RESULT = r"^bist_netlist run {} status ([0-9a-fx]{{8}}) log_count ([0-9a-fx]{{8}}) log ([0-9a-fx]{{16}}) cycles (\d+)$"
ARMED = re.compile(r"^fault (\d) armed at (\S+) .* in run (\d+)$", re.M)
MARCH = re.compile(r"^march (\S+) run (\d+) depth (\d+) march (\d+) further (\d+) addresses (\d+) first_bad (-?\d+) strange (\d+)$", re.M)
MACROS = 18


def bind_macros(text):
    for name in MACRO_TYPES:
        text, _ = re.subn(r"^(\s*)" + name + r"(?=\s)", r"\g<1>" + name + "_fault", text, flags=re.M)
    return text


def cut_bist_fail(text):
    """Hold bist_fail[2] of the partition at 0, so the poison tables (macros 2, 6, 10 and 14) never report."""
    module = gatesim.parse_netlist_text(text)["tag_partition"]
    gatesim.say("  self-test: bist_fail[2] of tag_partition tied to 0")
    return gatesim.tie_net(text, module, "bist_fail[2]", "1'b0")


def judge(run, index, slots, output):
    """What is wrong with run index of a simulation (None when nothing is), and the status it ended with."""
    errors = re.findall(r"^bist_netlist error: .*$|^fault \d .*(?:not understood|outside).*$", output, re.M)
    if errors:
        return errors[0], ""
    armed = ARMED.findall(output)
    for slot, (where, *_, instances) in zip(slots, run["faults"]):
        found = [path for number, path, armed_run in armed if int(number) == slot and int(armed_run) == index]
        if len(found) != instances:
            return f"fault {slot} ({where}) armed in {len(found)} macros, expected {instances}", ""

    result = re.search(RESULT.format(index), output, re.M)
    if result is None:
        return "no result line", ""
    if "x" in "".join(result.groups()[:3]):
        return f"unknown bits in the result: {result.group(0)}", ""
    status = int(result.group(1), 16)
    log_count = int(result.group(2), 16)
    entry = int(result.group(3), 16)
    busy, done, passed, refused = (status >> 0) & 1, (status >> 1) & 1, (status >> 2) & 1, (status >> 3) & 1
    count = (status >> 8) & 0xFF
    first = ((status >> 16) & 0x1F, (status >> 24) & 0xFF)
    shown = f"BIST_STATUS {status:08x} (count {count}, first macro {first[0]} address {first[1]:#04x})"

    problem = None
    low, high = run["count"]
    code = (entry >> 35) & 0xF
    sequence = entry >> 39
    if busy or not done or refused:
        problem = "run not done or refused"
    elif not low <= count <= high:
        problem = f"fail count {count}, expected {low}" + (f" to {high}" if high != low else "")
    elif run["first"] is None and not passed:
        problem = "PASS not set"
    elif run["first"] is not None and passed:
        problem = "PASS set with faults present"
    elif run["first"] is not None and first != run["first"]:
        problem = f"first failure expected at macro {run['first'][0]} address {run['first'][1]:#04x}"
    elif (log_count & 0x3FF) != 1 or code != EVENT_BIST or (entry & 0xFF) != count \
            or ((entry >> 8) & 1) != (count == 0) or sequence != 0:
        problem = f"log after the run: LOG_COUNT {log_count:08x}, entry {entry:016x}, not the BIST event alone"
    if problem is None and run["first"] is None and run["limit"] == 0:
        problem, march = judge_march(index, output)
        shown += f"; {march}"
    if problem is not None:
        return f"{problem}: {shown}", shown
    return None, f"{shown} after {result.group(4)} cycles"


def judge_march(index, output):
    """A clean run's operation trace: March C-'s ten operations at every address of every macro."""
    traces = {path.removesuffix(".trace.report"): (int(depth), int(march), int(further), int(good), int(bad), int(odd))
              for path, run, depth, march, further, good, bad, odd in MARCH.findall(output) if int(run) == index}
    if len(traces) != MACROS:
        return f"{len(traces)} macros traced, expected {MACROS}", ""
    wrong = [(path, trace) for path, trace in sorted(traces.items())
             if trace[1] != 10 * trace[0] or trace[3] != trace[0] or trace[4] != -1 or trace[5] != 0]
    if wrong:
        path, (depth, march, _, good, bad, odd) = wrong[0]
        return (f"{len(wrong)} macros without March C- at every address, first {path}: {march} operations "
                f"for {depth} entries, {good} addresses in order, first other {bad}, {odd} strange cycles"), ""
    sizes = {}
    for depth, march, further, *_ in traces.values():
        sizes.setdefault(depth, []).append(further)
    parts = [f"{len(further)} macros of {depth} entries with {10 * depth} operations each "
             f"({min(further)} to {max(further)} more after them up to DONE)"
             for depth, further in sorted(sizes.items(), reverse=True)]
    return None, "March C- in order at every address: " + ", ".join(parts)


def check(top, partition, build, self_test, timeout, names):
    gatesim.need_tool("iverilog")
    gatesim.need_tool("vvp")
    cells = gatesim.cell_models(build)
    top_copy = gatesim.bind_netlist(top, build / "top.v", bind_macros)
    partition_edit = (lambda text: bind_macros(cut_bist_fail(text))) if self_test else bind_macros
    partition_copy = gatesim.bind_netlist(partition, build / "partition.v", partition_edit)

    modules = gatesim.parse_netlist(top_copy)
    if "hbm_tag_ctrl" not in modules:
        gatesim.fail(f"{top} has no module hbm_tag_ctrl")
    gatesim.dut_include(modules["hbm_tag_ctrl"], DRIVEN, build / "dut_ports.svh")

    binary = build / "sim.vvp"
    gatesim.run(["iverilog", "-g2012", "-o", binary, "-I", build, "-s", "bist_netlist_tb",
                 BENCH, FAULT_MODELS, *cells, *gatesim.SRAM_MODELS, top_copy, partition_copy],
                build / "compile.log", timeout)

    # The runs are shared out between two simulations, longest first, and
    # each simulation goes through its runs after one reset
    groups = [[], []]
    for name in sorted(names, key=lambda name: -CYCLES[name]):
        min(groups, key=lambda group: sum(CYCLES[member] for member in group)).append(name)
    groups = [group for group in groups if group]

    def simulate(group):
        plusargs = [f"+runs={len(group)}"]
        slots = {}
        for index, name in enumerate(group):
            run = RUNS[name]
            plusargs.append(f"+limit{index}={run['limit']}")
            slots[name] = []
            for where, first, last, bit, value, _ in run["faults"]:
                slot = sum(len(used) for used in slots.values())
                if slot >= FAULT_SLOTS:
                    return {name: (f"more than {FAULT_SLOTS} faults in one simulation", "") for name in group}
                slots[name].append(slot)
                plusargs.append(f"+fault{slot}={first}:{last}:{bit}:{value}:{index}:{where}")
        try:
            output = gatesim.run(["vvp", "-n", binary, *plusargs], build / f"{'_'.join(group)}.log", timeout)
        except gatesim.CheckFailed as error:
            return {name: (str(error), "") for name in group}
        return {name: judge(RUNS[name], index, slots[name], output) for index, name in enumerate(group)}

    verdicts = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for found in pool.map(simulate, groups):
            verdicts.update(found)

    problems = []
    for name in names:
        problem, shown = verdicts[name]
        if problem is None:
            gatesim.say(f"  ok {name}: {shown}")
        else:
            problems.append(f"{name}: {problem}")
    if problems:
        gatesim.fail("; ".join(problems))
    return f"{len(names)} runs as expected ({', '.join(names)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", nargs="?", default=gatesim.DEFAULT_TOP, type=Path, help="top netlist")
    parser.add_argument("partition", nargs="?", default=gatesim.DEFAULT_PARTITION, type=Path,
                        help="partition netlist")
    parser.add_argument("--self-test", action="store_true",
                        help="run on a copy of the partition netlist whose bist_fail[2] is held at 0")
    parser.add_argument("--runs", default=",".join(RUNS), help="comma-separated runs, from " + ", ".join(RUNS))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool run")
    args = parser.parse_args()

    names = [name for name in args.runs.split(",") if name]
    unknown = [name for name in names if name not in RUNS]
    build = gatesim.BUILD / (CHECK + ("_self_test" if args.self_test else ""))
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    gatesim.say(f"{CHECK}: top {gatesim.describe(args.top)}, partition {gatesim.describe(args.partition)}"
                + (" (self-test copy)" if args.self_test else ""))
    name = CHECK + (" self-test" if args.self_test else "")

    def body():
        if unknown or not names:
            gatesim.fail(f"unknown runs {', '.join(unknown) or '(none given)'}")
        return check(args.top, args.partition, build, args.self_test, args.timeout, names)

    return gatesim.finish(name, body)


if __name__ == "__main__":
    sys.exit(main())
