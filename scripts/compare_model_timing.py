#!/usr/bin/env python3
import argparse
import math
import statistics
import sys
from pathlib import Path

CHECK_OF_CORNER = {"SS": "setup", "FF": "hold"}
REQUIRED = {
    "model": ["mode", "corner", "check", "boundary_rows", "worst_slack", "unannotated_drivers"],
    "flat": ["mode", "corner", "check", "worst_slack", "boundary_paths", "unannotated_drivers"],
}
COLUMNS = ["direction", "key", "startpoint", "endpoint", "slack_ps"]


class Missing(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{path} line {number} is not 'key value': {line.strip()!r}")
        if words[0] in figures:
            raise Missing(f"{path} line {number} repeats {words[0]}")
        figures[words[0]] = words[1]
    return figures


def read_boundary(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Missing(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Missing(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        direction, key, _, _, text = fields
        if direction not in ("in", "out"):
            raise Missing(f"{path} line {number} has direction {direction!r}")
        try:
            slack = float(text)
        except ValueError:
            raise Missing(f"{path} line {number} has slack {text!r}, not a number") from None
        if not math.isfinite(slack):
            raise Missing(f"{path} line {number} has slack {text}")
        if (direction, key) in slacks:
            raise Missing(f"{path} line {number} repeats {direction} {key}")
        slacks[(direction, key)] = slack
    if not slacks:
        raise Missing(f"{path} has no rows")
    return slacks


def compare(folder):
    figures = {}
    slacks = {}
    for view in ("model", "flat"):
        figures[view] = read_figures(folder / view / "figures.txt")
        missing = [key for key in REQUIRED[view] if key not in figures[view]]
        if missing:
            raise Missing(f"{folder / view / 'figures.txt'} lacks {', '.join(missing)}")
        slacks[view] = read_boundary(folder / view / "boundary.tsv")

    model, flat = figures["model"], figures["flat"]
    for view in ("model", "flat"):
        text = figures[view]["worst_slack"]
        try:
            if not math.isfinite(float(text)):
                raise ValueError
        except ValueError:
            raise Missing(f"{folder / view / 'figures.txt'} gives worst_slack {text!r}, not a number") from None
    for key in ("mode", "corner", "check"):
        if model[key] != flat[key]:
            raise Missing(f"{folder}: the model gives {key} {model[key]}, flat timing {flat[key]}")
    for view in ("model", "flat"):
        if figures[view]["unannotated_drivers"] != "0":
            raise Missing(f"{folder / view}: {figures[view]['unannotated_drivers']} loaded drivers have no parasitics")
    if CHECK_OF_CORNER.get(model["corner"]) != model["check"]:
        raise Missing(f"{folder}: corner {model['corner']} with check {model['check']}")
    if int(model["boundary_rows"]) != len(slacks["model"]):
        raise Missing(f"{folder}: boundary_rows {model['boundary_rows']}, the table holds {len(slacks['model'])}")

    matched = sorted(set(slacks["model"]) & set(slacks["flat"]))
    if not matched:
        raise Missing(f"{folder}: no boundary point is found by both methods")
    errors = {point: slacks["model"][point] - slacks["flat"][point] for point in matched}
    result = {
        "mode": model["mode"], "corner": model["corner"], "check": model["check"],
        "matched": len(matched),
        "model_only": sorted(set(slacks["model"]) - set(slacks["flat"])),
        "flat_only": sorted(set(slacks["flat"]) - set(slacks["model"])),
        "model_worst": min(slacks["model"].values()),
        "flat_worst": min(slacks["flat"].values()),
        "optimistic": max(errors.items(), key=lambda item: item[1]),
        "pessimistic": min(errors.items(), key=lambda item: item[1]),
        "median": statistics.median(errors.values()),
        "by_direction": {},
    }
    for direction in ("in", "out"):
        values = [error for (side, _), error in errors.items() if side == direction]
        if values:
            result["by_direction"][direction] = (len(values), statistics.median(values), max(values), min(values))
    return result


def main():
    parser = argparse.ArgumentParser(description="Set the boundary slack of the top timed on the partition's "
                                     "Liberty views against flat timing of the same paths.")
    parser.add_argument("runs", nargs="+", type=Path, help="folder of one mode and corner, with model/ and flat/")
    parser.add_argument("--table", type=Path, help="file for the summary table")
    arguments = parser.parse_args()

    header = (f"{'mode':<6} {'corner':<6} {'check':<6} {'points':>6} {'model':>8} {'flat':>8} {'diff':>7} "
              f"{'err max':>8} {'err min':>8} {'err med':>8}")
    lines = ["Boundary slack (ps), model = top with the partition's Liberty, flat = partition netlist linked",
             "err = model - flat over matched points; err max is the most optimistic", header]
    details = []
    failed = 0
    for folder in arguments.runs:
        try:
            result = compare(folder)
        except (Missing, ValueError) as problem:
            failed += 1
            lines.append(f"{folder.name:<20} FAIL {problem}")
            continue
        lines.append(f"{result['mode']:<6} {result['corner']:<6} {result['check']:<6} {result['matched']:>6} "
                     f"{result['model_worst']:>8.1f} {result['flat_worst']:>8.1f} "
                     f"{result['model_worst'] - result['flat_worst']:>+7.1f} {result['optimistic'][1]:>+8.1f} "
                     f"{result['pessimistic'][1]:>+8.1f} {result['median']:>+8.1f}")
        details.append(f"{result['mode']} {result['corner']}: most optimistic {result['optimistic'][0][0]} "
                       f"{result['optimistic'][0][1]} ({result['optimistic'][1]:+.1f}), most pessimistic "
                       f"{result['pessimistic'][0][0]} {result['pessimistic'][0][1]} ({result['pessimistic'][1]:+.1f})")
        for direction, (count, median, high, low) in result["by_direction"].items():
            details.append(f"  {direction:<3} {count:>5} points, err median {median:+.1f}, max {high:+.1f}, min {low:+.1f}")
        for view in ("model", "flat"):
            only = result[f"{view}_only"]
            if only:
                shown = ", ".join(f"{side} {key}" for side, key in only[:5])
                details.append(f"  {len(only)} points timed by the {view} alone: {shown}{' ...' if len(only) > 5 else ''}")

    text = "\n".join(lines + [""] + details) + "\n"
    print(text, end="")
    if arguments.table:
        arguments.table.write_text(text)
    print(f"{len(arguments.runs) - failed} compared, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
