#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib

LIMITS = {"max": ("at most", lambda value, limit: value <= limit),
          "below": ("below", lambda value, limit: value < limit)}
DOMAIN_FIGURE = re.compile(r"^clock\.(.+)\.(skew_ps|insertion_ps)$")


def read_figures(path):
    figures = {}
    problems = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                problems.append(f"{path} line {number} is not 'key value': {line.strip()}")
            elif fields[0] in figures:
                problems.append(f"{path} line {number} repeats {fields[0]}")
            else:
                figures[fields[0]] = fields[1]
    return figures, problems


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def main():
    parser = argparse.ArgumentParser(description="Judge a level's layout figures against their targets.")
    parser.add_argument("figures", help="figures file written by layout_figures.tcl")
    parser.add_argument("targets", help="targets file (TOML), one table a level")
    parser.add_argument("--level", help="level to judge; by default the level that the figures name")
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    try:
        figures, problems = read_figures(args.figures)
    except OSError as error:
        print(f"FAIL figures: {error}")
        return 1

    level = args.level or figures.get("level")
    if level is None:
        problems.append(f"{args.figures} names no level")
    elif figures.get("level") != level:
        problems.append(f"{args.figures} holds figures of {figures.get('level')}, not of {level}")
    elif level not in targets:
        problems.append(f"{args.targets} has no targets for {level}")
    print(f"Figures of {level} from {figures.get('layout', 'an unnamed layout')}"
          f" ({figures.get('parasitics', 'no parasitics')})")

    failed = len(problems)
    for problem in problems:
        print(f"FAIL {problem}")

    level_targets = targets.get(level, {})
    for key, target in level_targets.items():
        kinds = [kind for kind in LIMITS if kind in target]
        reported = target.get("report") is True
        if len(kinds) != (0 if reported else 1) or (kinds and number(str(target[kinds[0]])) is None):
            print(f"FAIL {key}: target needs exactly one numeric limit of {', '.join(LIMITS)}, or report = true")
            failed += 1
            continue
        unit = target.get("unit", "")
        if reported:
            bound = "(reported, no limit)"
        else:
            words, holds = LIMITS[kinds[0]]
            limit = float(target[kinds[0]])
            bound = f"({words} {limit:g}{unit})"
        if key not in figures:
            print(f"FAIL {key} missing {bound}")
            failed += 1
            continue
        value = number(figures[key])
        if value is None:
            print(f"FAIL {key} unparsable '{figures[key]}' {bound}")
            failed += 1
        elif reported:
            print(f"INFO {key} {figures[key]}{unit} {bound}")
        elif holds(value, limit):
            print(f"PASS {key} {figures[key]}{unit} {bound}")
        else:
            print(f"FAIL {key} {figures[key]}{unit} {bound}")
            failed += 1

    # A clock domain measured in the layout but absent from the targets would go unjudged.
    for key in figures:
        match = DOMAIN_FIGURE.match(key)
        if match and level in targets and key not in level_targets:
            print(f"FAIL {key} {figures[key]}: domain {match.group(1)} has no target")
            failed += 1

    if failed:
        print(f"Layout figures of {level}: {failed} failed")
        return 1
    print(f"Layout figures of {level}: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
