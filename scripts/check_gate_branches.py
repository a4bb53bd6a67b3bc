#!/usr/bin/env python3
"""Holds a routed level's clock gates to their enable checks and their branches to the domain's skew:
check_gate_branches.py REGISTERS.tsv SS.csv FF.csv [--level NAME] [--baseline BANK_SLACK.csv]"""
import argparse
import csv
import math
import re
import sys

# The skew budget of every domain (the tree builder is held to 60 ps of it). A gated branch may
# lie anywhere that keeps its skew against every free register within the budget, that is between
# the latest free arrival less the budget and the earliest free arrival plus the budget.
SKEW_BUDGET_PS = 80.0
HEADER = ["kind", "name", "domain", "corner", "registers", "banks", "clock_pin_early_ps", "clock_pin_late_ps",
          "earliest_ps", "latest_ps", "enable_slack_ps", "data_slack_ps"]
CHECK_OF_CORNER = {"WC": ("SS", "setup"), "BC": ("FF", "hold")}
BEHIND = re.compile(r"^behind the clock gate (\S+)$")
TRAILER = re.compile(r"^# (\d+) gates \((\d+) inferred, (\d+) of the RTL\), (\d+) domains with free registers$")


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{what} is {text!r}, not a number") from None
    if not math.isfinite(value):
        raise ValueError(f"{what} is {text}")
    return value


def read_registers(path):
    """Registers behind each gate, as synthesis listed them."""
    behind = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path} line {number_} has {len(fields)} fields, not 6")
            match = BEHIND.match(fields[5])
            if match and fields[1] == "kept":
                behind[match.group(1)] = behind.get(match.group(1), 0) + 1
    if not behind:
        raise ValueError(f"{path} puts no register behind a clock gate")
    return behind


def read_report(path, corner):
    gates = {}
    free = {}
    trailer = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",") != HEADER:
        raise ValueError(f"{path}: no header")
    for line in lines[1:]:
        if trailer is not None:
            raise ValueError(f"{path}: line after the closing line: {line!r}")
        match = TRAILER.match(line)
        if match:
            trailer = [int(group) for group in match.groups()]
            continue
        fields = next(csv.reader([line]))
        if len(fields) != len(HEADER) or fields[3] != corner:
            raise ValueError(f"{path}: unparsed line {line!r}")
        row = dict(zip(HEADER, fields))
        try:
            if row["kind"] == "free":
                if row["domain"] in free:
                    raise ValueError(f"free registers of {row['domain']} twice")
                free[row["domain"]] = (int(row["registers"]), number(row["earliest_ps"], "earliest"),
                                       number(row["latest_ps"], "latest"))
                continue
            if row["kind"] not in ("inferred", "rtl"):
                raise ValueError(f"unknown kind {row['kind']!r}")
            if row["name"] in gates:
                raise ValueError(f"{row['name']} twice")
            entry = {"kind": row["kind"], "domain": row["domain"], "registers": int(row["registers"]),
                     "banks": row["banks"].split(), "enable": None, "data": None}
            if row["enable_slack_ps"] != "none":
                entry["enable"] = number(row["enable_slack_ps"], "enable slack")
            if entry["registers"]:
                for key in ("clock_pin_early_ps", "clock_pin_late_ps", "earliest_ps", "latest_ps"):
                    entry[key] = number(row[key], key)
                if row["data_slack_ps"] != "none":
                    entry["data"] = number(row["data_slack_ps"], "data slack")
        except ValueError as error:
            raise ValueError(f"{path}: {error} in {line!r}") from None
        gates[row["name"]] = entry
    if trailer is None:
        raise ValueError(f"{path}: no closing line, so the report may be cut short")
    total, inferred, rtl, domains = trailer
    kinds = [entry["kind"] for entry in gates.values()]
    if (total, inferred, rtl, domains) != (len(gates), kinds.count("inferred"), kinds.count("rtl"), len(free)):
        raise ValueError(f"{path}: closing line counts {trailer}, the rows {len(gates)} gates, "
                         f"{kinds.count('inferred')} inferred, {kinds.count('rtl')} of the RTL, {len(free)} domains")
    return gates, free


def judge_corner(corner, gates, free, behind):
    corner_name, check = CHECK_OF_CORNER[corner]
    failures = 0
    for name in sorted(set(behind) | set(gates)):
        problems = []
        entry = gates.get(name)
        if entry is None:
            problems.append("no line in the report")
        elif name not in behind:
            problems.append("not a gate of synthesis")
        else:
            if entry["registers"] != behind[name]:
                problems.append(f"{entry['registers']} registers in the layout, {behind[name]} in synthesis")
            if entry["enable"] is None:
                problems.append(f"ENA has no {check} check")
            elif entry["enable"] < 0.0:
                problems.append(f"ENA {check} slack {entry['enable']:.1f} ps")
            if entry["registers"] and entry["domain"] not in free:
                problems.append(f"no free registers of {entry['domain']} to compare with")
            elif entry["registers"]:
                count, free_early, free_late = free[entry["domain"]]
                low, high = free_late - SKEW_BUDGET_PS, free_early + SKEW_BUDGET_PS
                if entry["earliest_ps"] < low or entry["latest_ps"] > high:
                    problems.append(f"branch {entry['earliest_ps']:.1f} to {entry['latest_ps']:.1f} ps outside "
                                    f"{low:.1f} to {high:.1f} ps")
        if problems:
            failures += 1
            print(f"FAIL {corner_name} {name}: {'; '.join(problems)}")

    for domain in sorted(free):
        count, free_early, free_late = free[domain]
        members = [entry for entry in gates.values() if entry["domain"] == domain and entry["registers"]]
        if not members:
            print(f"{corner_name} {domain}: no gates, {count} free registers at {free_early:.1f} to {free_late:.1f} ps")
            continue
        early = min(members, key=lambda entry: entry["earliest_ps"])
        late = max(members, key=lambda entry: entry["latest_ps"])
        slacks = [entry["enable"] for entry in members if entry["enable"] is not None]
        worst = f"{min(slacks):.1f} ps" if slacks else "none"
        print(f"{corner_name} {domain}: {len(members)} gates, {sum(entry['registers'] for entry in members)} registers; "
              f"free {free_early:.1f} to {free_late:.1f} ps, window {free_late - SKEW_BUDGET_PS:.1f} to "
              f"{free_early + SKEW_BUDGET_PS:.1f} ps; earliest branch {early['earliest_ps'] - free_early:+.1f} ps, "
              f"latest branch {late['latest_ps'] - free_late:+.1f} ps against the free registers; "
              f"worst ENA {check} {worst}")
    return failures


def bank_table(gates, baseline_path):
    """Banks behind the inferred gates, with their D-pin slack at SS before gating."""
    baseline = {}
    with open(baseline_path) as handle:
        for row in csv.DictReader(handle):
            baseline[row["bank"]] = row["worst_d_slack_ps"]
    banks = {}
    for entry in gates.values():
        if entry["kind"] != "inferred":
            continue
        for bank in entry["banks"]:
            record = banks.setdefault(bank, {"bits": 0, "gates": 0, "enable": None, "data": None})
            record["gates"] += 1
            record["bits"] += entry["registers"] if len(entry["banks"]) == 1 else 0
            for key in ("enable", "data"):
                if entry[key] is not None and (record[key] is None or entry[key] < record[key]):
                    record[key] = entry[key]
    print(f"{'bank':32s} {'bits':>5s} {'gates':>5s} {'ENA SS':>7s} {'base D':>7s} {'taken':>6s} {'D SS':>6s}")
    for bank in sorted(banks):
        record = banks[bank]
        before = baseline.get(bank, "none")
        taken = "-"
        if before not in ("none", "") and record["enable"] is not None:
            taken = f"{float(before) - record['enable']:.1f}"
        enable = "none" if record["enable"] is None else f"{record['enable']:.1f}"
        data = "none" if record["data"] is None else f"{record['data']:.1f}"
        print(f"{bank:32s} {record['bits']:5d} {record['gates']:5d} {enable:>7s} {before:>7s} {taken:>6s} {data:>6s}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("registers", help="registers.tsv of the level's synthesis")
    parser.add_argument("slow", help="report of gate_branches.tcl at WC")
    parser.add_argument("fast", help="report of gate_branches.tcl at BC")
    parser.add_argument("--level", default="level")
    parser.add_argument("--baseline", help="bank slacks at SS before gating (power_banks.tcl)")
    args = parser.parse_args()

    behind = read_registers(args.registers)
    failures = 0
    reports = {}
    for corner, path in (("WC", args.slow), ("BC", args.fast)):
        gates, free = read_report(path, corner)
        reports[corner] = gates
        failures += judge_corner(corner, gates, free, behind)
    if args.baseline:
        bank_table(reports["WC"], args.baseline)
    print(f"{args.level} gated branches: {len(behind)} gates of synthesis, {failures} failed over SS and FF")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL gated branches: {error}")
        sys.exit(1)
