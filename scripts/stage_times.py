#!/usr/bin/env python3
"""Wall time of each flow stage of a build, from the times that make recorded.

Each stage's recipe in flow/flow.mk writes the time at which its command started to
OUTPUT.start and, once the command has succeeded, the start and the end (seconds since
the epoch) to OUTPUT.time. A stage that make left alone keeps the record of the run that
made it. A stage with no record, or with a record that does not read as two times in
order, fails the script; one whose OUTPUT.start is left over started and did not end.
"""
import argparse
import sys
from datetime import datetime
from pathlib import Path

STAGES = [
    ("synthesis", "1_synth.v"),
    ("floorplan", "2_floorplan.odb"),
    ("power grid", "3_pdn.odb"),
    ("placement", "4_place.odb"),
    ("clock tree", "5_cts.odb"),
    ("global route", "6_grt.odb"),
    ("detailed route", "7_route.odb"),
    ("ECO", "7_eco.odb"),
    ("final", "8_final.odb"),
    ("GDS", "8_final.gds"),
]
VIEWS = {
    "tag_partition": [("early views", "early/tag_partition.lef"), ("views", "tag_partition.lef")],
    "hbm_tag_ctrl": [("views", "hbm_tag_ctrl.lef")],
}


def read_record(path):
    """The start and end of a stage's record, or an error text."""
    fields = path.read_text().split()
    if len(fields) != 2 or not all(field.isdigit() for field in fields):
        return None, f"unparsed record {path}: {' '.join(fields)!r}"
    began, ended = (datetime.fromtimestamp(int(field)) for field in fields)
    if ended < began:
        return None, f"record {path} ends before it starts"
    return (began, ended), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow", help="the flow's build folder")
    parser.add_argument("levels", nargs="*", default=["tag_partition", "hbm_tag_ctrl"])
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        print(f"{level}")
        for name, output in STAGES + VIEWS.get(level, []):
            record = Path(args.build) / level / (output + ".time")
            started = Path(args.build) / level / (output + ".start")
            if started.is_file():
                print(f"  {name:<16} started at {started.read_text().strip()} and did not end ({started})")
                failed = True
                continue
            if not record.is_file():
                print(f"  {name:<16} no record ({record} missing)")
                failed = True
                continue
            times, error = read_record(record)
            if error:
                print(f"  {name:<16} {error}")
                failed = True
                continue
            began, ended = times
            minutes = (ended - began).total_seconds() / 60
            print(f"  {name:<16} {began:%m-%d %H:%M} to {ended:%H:%M}  {minutes:6.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
