#!/usr/bin/env python3
import argparse
import csv
import math
import sys

COLUMNS = ["group", "corner", "check", "bits", "startpoint", "endpoint", "slack_ps", "launch_clock_ps",
           "capture_clock_ps", "pessimism_ps"]
CHECK_OF_CORNER = {"WC": "setup", "BC": "hold"}
NUMBERS = ["slack_ps", "launch_clock_ps", "capture_clock_ps", "pessimism_ps"]


def read_rows(path, corner, problems):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                problems.append(f"{path}: columns are {reader.fieldnames}, not {COLUMNS}")
                return rows
            for number, row in enumerate(reader, 2):
                if None in row or None in row.values():
                    problems.append(f"{path} line {number} does not have {len(COLUMNS)} fields")
                    continue
                if row["corner"] != corner or row["check"] != CHECK_OF_CORNER[corner]:
                    problems.append(f"{path} line {number} is {row['corner']} {row['check']}, "
                                    f"not {corner} {CHECK_OF_CORNER[corner]}")
                    continue
                if row["group"] in rows:
                    problems.append(f"{path} line {number} repeats {row['group']}")
                    continue
                rows[row["group"]] = row
    except OSError as error:
        problems.append(f"{path} cannot be read: {error.strerror}")
    return rows


def judge(row, path, problems):
    group = row["group"]
    if row["startpoint"] == "none":
        problems.append(f"{path}: {group} has no path back to itself")
        return None
    values = {}
    for key in NUMBERS:
        try:
            values[key] = float(row[key])
        except ValueError:
            problems.append(f"{path}: {group} {key} is {row[key]!r}, not a number")
            return None
        if not math.isfinite(values[key]):
            problems.append(f"{path}: {group} {key} is {row[key]}")
            return None
    if values["slack_ps"] < 0:
        problems.append(f"{path}: {group} {row['check']} slack {values['slack_ps']:g} ps is negative")
    return values


def bit_name(pin, group):
    name = pin.rsplit("/", 1)[0].split("$", 1)[0].replace("\\", "")
    prefix = group.rsplit(".", 1)[0] + "."
    return name[len(prefix):] if name.startswith(prefix) else name


def table(groups, corners):
    header = ["register", "setup path", "setup slack SS (ps)", "launch / capture / credit SS (ps)",
              "hold path", "hold slack FF (ps)", "launch / capture / credit FF (ps)"]
    rows = [header]
    for group in groups:
        setup = corners["WC"].get(group)
        hold = corners["BC"].get(group)
        if setup is None or hold is None:
            continue
        row = [group]
        for path in (setup, hold):
            row += [f"{bit_name(path['startpoint'], group)} to {bit_name(path['endpoint'], group)}",
                    path["slack_ps"],
                    f"{path['launch_clock_ps']} / {path['capture_clock_ps']} / {path['pessimism_ps']}"]
        rows.append(row)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Judge the loop paths of a routed level.")
    parser.add_argument("setup", help="loop_paths_WC.csv")
    parser.add_argument("hold", help="loop_paths_BC.csv")
    parser.add_argument("--groups", required=True, help="loop registers, separated by spaces")
    parser.add_argument("--table", help="write the paths of both corners as a list table")
    arguments = parser.parse_args()

    groups = arguments.groups.split()
    problems = [] if groups else ["no loop register is named"]
    corners = {}
    for corner, path in (("WC", arguments.setup), ("BC", arguments.hold)):
        rows = read_rows(path, corner, problems)
        for group in groups:
            if group not in rows:
                problems.append(f"{path}: {group} is missing")
        for group in rows:
            if group not in groups:
                problems.append(f"{path}: {group} is no loop register of the list")
        corners[corner] = {group: row for group, row in rows.items() if judge(row, path, problems) is not None}

    for group in groups:
        setup = corners["WC"].get(group)
        hold = corners["BC"].get(group)
        if setup and hold:
            print(f"{group}: setup {setup['slack_ps']} ps, hold {hold['slack_ps']} ps, "
                  f"{setup['startpoint']} -> {setup['endpoint']}")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table(groups, corners))
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(groups)} loop registers, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
