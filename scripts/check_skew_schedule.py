#!/usr/bin/env python3
"""Holds the routed databases to the skew schedule: check_skew_schedule.py TABLE LEVEL SS.csv FF.csv"""
import csv
import sys

# A tap gives whole levels of the tree, and one level costs 25 to 45 ps at SS depending on the
# branch, so a realized offset may lie this far from the table's.
TOLERANCE_PS = 35.0
LARGEST_OFFSET_PS = 120.0


def read_report(path, corner):
    rows = {}
    hold_line = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("sink,pin,corner,"):
        raise ValueError(f"{path}: no header")
    for line in lines[1:]:
        if line.startswith("# hold buffers"):
            hold_line = line[2:]
            continue
        fields = next(csv.reader([line]))
        if len(fields) != 9 or fields[2] != corner:
            raise ValueError(f"{path}: unparsed line {line!r}")
        rows[(fields[0], fields[1])] = {
            "offset": float(fields[6]),
            "slack": float(fields[7]),
            "arrival": float(fields[3]),
            "hold_buffers": int(fields[8]),
        }
    if hold_line is None:
        raise ValueError(f"{path}: no hold-buffer line")
    return rows, hold_line


def main():
    table_path, level, slow_path, fast_path = sys.argv[1:5]
    with open(table_path) as handle:
        table = [row for row in csv.DictReader(handle) if row["level"] == level]
    slow, slow_hold = read_report(slow_path, "WC")
    fast, _ = read_report(fast_path, "BC")

    failures = 0
    print(f"{'sink':32s} {'table':>6s} {'SS':>7s} {'FF':>7s} {'setup SS':>9s} {'hold FF':>8s} {'hold buffers':>12s}")
    for row in table:
        key = (row["sink"], row["pin"])
        if key not in slow or key not in fast:
            print(f"FAIL {row['sink']}/{row['pin']}: not in the reports")
            failures += 1
            continue
        planned = float(row["offset_ps"])
        problems = []
        if abs(slow[key]["offset"] - planned) > TOLERANCE_PS:
            problems.append(f"offset {slow[key]['offset']:.1f} ps is not within {TOLERANCE_PS:.0f} ps of {planned:.0f}")
        # The bound is on offsets given to data sinks. A cell of a generated clock's source takes the
        # delay that the generated clock needs, and is only read back.
        if row["kind"] == "data" and not 0.0 <= slow[key]["offset"] <= LARGEST_OFFSET_PS:
            problems.append(f"offset outside 0 to {LARGEST_OFFSET_PS:.0f} ps")
        elif row["kind"] not in ("data", "clock path"):
            problems.append(f"unknown kind {row['kind']!r}")
        if slow[key]["slack"] < 0.0:
            problems.append("setup fails at SS")
        if fast[key]["slack"] < 0.0:
            problems.append("hold fails at FF")
        # The offset of a data sink is there to give its inputs their hold without buffers.
        if row["kind"] == "data" and slow[key]["hold_buffers"] > 0:
            problems.append(f"{slow[key]['hold_buffers']} hold buffers before its inputs")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        print(f"{verdict} {row['sink'] + '/' + row['pin']:32s} {planned:6.0f} {slow[key]['offset']:7.1f} "
              f"{fast[key]['offset']:7.1f} {slow[key]['slack']:9.1f} {fast[key]['slack']:8.1f} "
              f"{slow[key]['hold_buffers']:12d} {'; '.join(problems)}")
    print(f"{level}: {slow_hold}")
    print(f"{level} skew schedule: {len(table)} sinks, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL skew schedule: {error}")
        sys.exit(1)
