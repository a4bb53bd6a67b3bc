#!/usr/bin/env python3
"""Joins the skew schedule with its read-back at SS and FF into the hand-off tables."""
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_skew_schedule import read_report  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
HOLD_LINE = re.compile(r"hold buffers (\d+), ([\d.]+) um2 of ([\d.]+) um2 cell area \(([\d.]+)%\)")


def instance_masters(netlist, names):
    masters = {}
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in names:
                    masters[name] = match.group(1)
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("table", help="the flow's skew schedule")
parser.add_argument("schedule_out")
parser.add_argument("hold_out")
parser.add_argument("--level", nargs=4, action="append", required=True,
                    metavar=("NAME", "SS_REPORT", "FF_REPORT", "NETLIST"))
parser.add_argument("--estimate", nargs=2, action="append", default=[], metavar=("MASTER", "REASON"),
                    help="masters whose timing views make a sink's figures an estimate")
args = parser.parse_args()

with open(args.table) as handle:
    table = list(csv.DictReader(handle))

schedule_rows = []
hold_rows = []
try:
    for level, slow_path, fast_path, netlist in args.level:
        slow, hold_line = read_report(slow_path, "WC")
        fast, _ = read_report(fast_path, "BC")
        rows = [row for row in table if row["level"] == level]
        masters = instance_masters(netlist, {row["sink"] for row in rows})
        for row in rows:
            key = (row["sink"], row["pin"])
            if key not in slow or key not in fast:
                raise ValueError(f"{level} {row['sink']}/{row['pin']} is not in the read-back")
            if row["sink"] not in masters:
                raise ValueError(f"{level} {row['sink']} is not in {netlist}")
            master = masters[row["sink"]]
            basis = "routed database"
            for pattern, reason in args.estimate:
                if fnmatch.fnmatch(master, pattern):
                    basis = f"estimate: {reason}"
            schedule_rows.append({
                "level": level, "sink": row["sink"], "pin": row["pin"], "clock": row["clock"],
                "kind": row["kind"], "master": master, "offset_planned_ps": row["offset_ps"],
                "offset_ss_ps": f"{slow[key]['offset']:.1f}", "offset_ff_ps": f"{fast[key]['offset']:.1f}",
                "setup_slack_ss_ps": f"{slow[key]['slack']:.1f}", "hold_slack_ff_ps": f"{fast[key]['slack']:.1f}",
                "hold_buffers_before_inputs": slow[key]["hold_buffers"], "basis": basis,
            })
        hold = HOLD_LINE.search(hold_line)
        if not hold:
            raise ValueError(f"{slow_path}: unparsed line {hold_line!r}")
        hold_rows.append({
            "level": level, "hold_buffers": hold.group(1), "hold_buffer_area_um2": hold.group(2),
            "cell_area_um2": hold.group(3), "share_pct": hold.group(4), "basis": "routed database",
        })
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"handoff schedule: {error}")

for path, rows in ((args.schedule_out, schedule_rows), (args.hold_out, hold_rows)):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
print(f"handoff schedule: {len(schedule_rows)} sinks, {len(hold_rows)} levels")
