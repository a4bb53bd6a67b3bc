#!/usr/bin/env python3
import argparse
import math
import sys

CHECK_OF_CORNER = {"SS": "setup", "FF": "hold"}
DOMAIN_CLOCKS = [f"p{port}_{side}_clk" for port in range(4) for side in ("rx", "tx")]
REQUIRED = ["mode", "corner", "check", "worst_slack", "failing_endpoints", "boundary_paths",
            "boundary_worst_slack", "sinks", "arrival_min", "arrival_max", "spread", "insertion",
            "register_clock_pins", "clocked_register_pins"]


def read_figures(path):
    figures = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                problems.append(f"line {number} is not 'key value': {line.strip()!r}")
            elif words[0] in figures:
                problems.append(f"line {number} repeats {words[0]}")
            else:
                figures[words[0]] = words[1]
    return figures, problems


def number(figures, key, problems, whole=False):
    text = figures.get(key)
    if text is None:
        return None
    try:
        value = int(text) if whole else float(text)
    except ValueError:
        problems.append(f"{key} is {text!r}, not a number")
        return None
    if not math.isfinite(value):
        problems.append(f"{key} is {text}")
        return None
    return value


def judge_domain(figures, clock, max_skew, max_insertion, problems):
    keys = [f"{name}_{clock}" for name in ("sinks", "arrival_min", "arrival_max", "spread", "insertion")]
    missing = [key for key in keys if key not in figures]
    if missing:
        problems.append(f"{clock}: {', '.join(missing)} missing")
        return
    sinks, low, high, spread, insertion = (number(figures, key, problems, whole=key.startswith("sinks"))
                                           for key in keys)
    if sinks == 0:
        problems.append(f"{clock} reaches no sink")
    if low is not None and high is not None and spread is not None and abs(high - low - spread) > 0.2:
        problems.append(f"{clock} spread {spread:g} ps is not its arrival_max - arrival_min ({high - low:g} ps)")
    if high is not None and insertion is not None and insertion < high - 0.05:
        problems.append(f"{clock} insertion {insertion:g} ps is below its latest arrival {high:g} ps")
    if spread is not None and spread > max_skew:
        problems.append(f"{clock} spread {spread:g} ps is over {max_skew:g} ps")
    if insertion is not None and insertion > max_insertion:
        problems.append(f"{clock} insertion {insertion:g} ps is over {max_insertion:g} ps")


def judge(figures, max_skew, max_insertion, domain_clocks, max_domain_skew, max_domain_insertion):
    problems = [f"{key} is missing" for key in REQUIRED if key not in figures]

    corner = figures.get("corner")
    if corner is not None and corner not in CHECK_OF_CORNER:
        problems.append(f"corner {corner} is neither SS nor FF")
    elif corner is not None and figures.get("check") != CHECK_OF_CORNER[corner]:
        problems.append(f"corner {corner} judges {CHECK_OF_CORNER[corner]}, the file gives {figures.get('check')}")

    # SLACK
    clock_keys = sorted(key for key in figures if key.startswith("slack_"))
    if not clock_keys:
        problems.append("no slack_<clock> figure")
    for key in clock_keys + ["worst_slack", "boundary_worst_slack"]:
        value = number(figures, key, problems)
        if value is not None and value < 0:
            problems.append(f"{key} {value:g} ps is negative")

    failing = number(figures, "failing_endpoints", problems, whole=True)
    if failing is not None and failing != 0:
        problems.append(f"{failing} endpoints fail {figures.get('check')}")

    crossing = number(figures, "boundary_paths", problems, whole=True)
    if crossing == 0:
        problems.append("no timed path crosses a partition boundary")

    # CLOCK ARRIVAL
    sinks = number(figures, "sinks", problems, whole=True)
    if sinks == 0:
        problems.append("the clock reaches no sink")
    low = number(figures, "arrival_min", problems)
    high = number(figures, "arrival_max", problems)
    spread = number(figures, "spread", problems)
    insertion = number(figures, "insertion", problems)
    if low is not None and high is not None and spread is not None and abs(high - low - spread) > 0.2:
        problems.append(f"spread {spread:g} ps is not arrival_max - arrival_min ({high - low:g} ps)")
    if spread is not None and spread > max_skew:
        problems.append(f"spread {spread:g} ps is over {max_skew:g} ps")
    if insertion is not None and insertion > max_insertion:
        problems.append(f"insertion {insertion:g} ps is over {max_insertion:g} ps")

    # CLOCKED REGISTERS
    registers = number(figures, "register_clock_pins", problems, whole=True)
    clocked = number(figures, "clocked_register_pins", problems, whole=True)
    if registers == 0:
        problems.append("the design has no register clock pin")
    if registers is not None and clocked is not None and clocked > registers:
        problems.append(f"clocked_register_pins {clocked} is over register_clock_pins {registers}")

    # RECEIVE AND TRANSMIT CLOCKS
    listed = figures.get("domain_clocks")
    if listed is None:
        problems.append("domain_clocks is missing")
    else:
        unlisted = [clock for clock in domain_clocks if clock not in listed.split(",")]
        if unlisted:
            problems.append(f"domain_clocks lacks {', '.join(unlisted)}")
    for clock in domain_clocks:
        judge_domain(figures, clock, max_domain_skew, max_domain_insertion, problems)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Judge the figures of flat timing runs.")
    parser.add_argument("figures", nargs="+", help="figures.txt of one mode and corner")
    parser.add_argument("--max-skew", type=float, default=100.0, help="largest arrival spread, ps")
    parser.add_argument("--max-insertion", type=float, default=600.0, help="latest arrival at any sink, ps")
    parser.add_argument("--domain-clocks", default=",".join(DOMAIN_CLOCKS),
                        help="receive and transmit clocks, comma separated")
    parser.add_argument("--max-domain-skew", type=float, default=80.0,
                        help="largest arrival spread of a receive or transmit clock, ps")
    parser.add_argument("--max-domain-insertion", type=float, default=350.0,
                        help="latest arrival at a receive or transmit sink, ps")
    arguments = parser.parse_args()

    runs = []
    for path in arguments.figures:
        try:
            figures, problems = read_figures(path)
        except OSError as error:
            figures, problems = {}, [f"cannot be read: {error.strerror}"]
        if figures or not problems:
            problems += judge(figures, arguments.max_skew, arguments.max_insertion,
                              [clock for clock in arguments.domain_clocks.split(",") if clock],
                              arguments.max_domain_skew, arguments.max_domain_insertion)
        runs.append((path, figures, problems))

    # A shift run must clock as many registers as the functional run of its corner. Fewer means
    # that the case analysis of shift stopped the clock at a gate and left its registers untimed.
    for path, figures, problems in runs:
        if figures.get("mode") != "shift":
            continue
        corner = figures.get("corner")
        references = [other for _, other, _ in runs if other.get("mode") == "func" and other.get("corner") == corner]
        if not references:
            problems.append(f"no func run of corner {corner} is given to compare clocked register pins with")
            continue
        clocked = number(figures, "clocked_register_pins", [], whole=True)
        for reference in references:
            expected = number(reference, "clocked_register_pins", [], whole=True)
            if clocked is None or expected is None:
                problems.append(f"clocked register pins of shift and func {corner} cannot be compared")
            elif clocked < expected:
                problems.append(f"shift clocks {clocked} register clock pins and func {expected}, "
                                f"so {expected - clocked} are left untimed in shift")

    passed = 0
    failed = 0
    for path, figures, problems in runs:
        label = f"{figures.get('mode', '?')} {figures.get('corner', '?')}"
        if problems:
            failed += 1
            print(f"FAIL {path} ({label})")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {path} ({label}): worst {figures['check']} slack {figures['worst_slack']} ps, "
                  f"spread {figures['spread']} ps, insertion {figures['insertion']} ps, "
                  f"{figures['clocked_register_pins']} of {figures['register_clock_pins']} register clock pins clocked")
            for clock in arguments.domain_clocks.split(","):
                if clock:
                    print(f"  {clock}: spread {figures[f'spread_{clock}']} ps, "
                          f"insertion {figures[f'insertion_{clock}']} ps")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
