#!/usr/bin/env python3
"""Synthesize tag_partition at several merge-buffer depths and print the cell counts."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="16,24,32")
    parser.add_argument("--out", default="build/depths_synth")
    args = parser.parse_args()

    spec = json.loads((ROOT / "designs/tag_partition.json").read_text())
    package = (ROOT / "rtl/tag_pkg.sv").read_text()
    pattern = re.compile(r"localparam int unsigned MB_DEPTH = \d+;")
    if not pattern.search(package):
        sys.exit("MB_DEPTH not found in rtl/tag_pkg.sv")

    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PLATFORM_DIR", env["FLOW_HOME"] + "/platforms/asap7")
    env.setdefault("PLATFORM_RUN", "build/flow/platform")
    env.setdefault("VT_LIST", "LVT RVT SLVT")
    env.setdefault("THREADS", "4")
    if not (ROOT / env["PLATFORM_RUN"] / "libs.stamp").exists():
        sys.exit("run 'make flow-platform' first")

    counts = {}
    for depth in [int(d) for d in args.depths.split(",")]:
        stage = ROOT / args.out / f"d{depth}"
        (stage / "rtl").mkdir(parents=True, exist_ok=True)
        (stage / "rtl/tag_pkg.sv").write_text(
            pattern.sub(f"localparam int unsigned MB_DEPTH = {depth};", package))
        variant = dict(spec)
        variant["files"] = [str(stage / "rtl/tag_pkg.sv") if f == "rtl/tag_pkg.sv" else f
                            for f in spec["files"]]
        (stage / "design.json").write_text(json.dumps(variant, indent=2))
        env.update(DESIGN="tag_partition", DESIGN_JSON=str(stage / "design.json"),
                   STAGE_DIR=str(stage))
        (stage / "logs").mkdir(exist_ok=True)
        (stage / "reports").mkdir(exist_ok=True)
        run = subprocess.run(["yosys", "-q", "-l", str(stage / "logs/1_synth.log"), "-c", "flow/synth.tcl"],
                             cwd=ROOT, env=env)
        if run.returncode != 0:
            sys.exit(f"synthesis at depth {depth} failed")
        stat = (stage / "reports/synth_stat.txt").read_text()
        match = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", stat, re.M)
        if not match:
            sys.exit(f"no cell count in {stage}/reports/synth_stat.txt")
        counts[depth] = int(match.group(1))
        print(f"FIGURE partition_cells_depth_{depth} {counts[depth]}", flush=True)

    nearest = min(counts, key=lambda d: abs(counts[d] - 24000))
    print(f"depth nearest the 24,000-cell estimate: {nearest}")


if __name__ == "__main__":
    main()
