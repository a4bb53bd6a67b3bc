#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import statistics
import sys
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SLACK_COLUMNS = ["bank", "clock", "flops", "worst_d_slack_ps", "worst_flop"]
ENABLE_COLUMNS = ["bank", "enable", "kind", "scale", "source"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
MACRO_CELL = re.compile(r"^(fakeram|mms_port$)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|clk_)")
INDEX = re.compile(r"\[\d+\]")

# Clocks of the sustained workload, transitions per second at a flop's clock pin.
CLOCK_PERIOD_NS = {"core_clk": 0.8, "cfg_clk": 1.6, "rx_clk": 1.28, "tx_clk": 1.28}

# Banks named by the gating plan; the table lists them even where they are no candidate.
PLAN_BANKS = {
    "mms_port": ["u_tx_merge.pre_slot_data", "u_tx_merge.exp_slot_data", "u_rx_align.pre_queue_q",
                 "u_tx_merge.pre_slot_state", "u_tx_exp_reg.skid_q", "u_tx_exp_reg.out_q", "*.back_crc_q",
                 "*.end_crc_q", "*.result_fcs", "*.term_q"],
    "mms_top": ["u_regs*.count_q", "u_reasm*.elastic_data", "u_reasm*.queue_data"],
}

# A flop with Q changing on fewer cycles than this sits at its clock-pin floor.
STATIC_FRACTION = 0.001
# Held banks: flops near the floor whose data changes on fewer cycles than this.
HELD_FRACTION = 0.05
HELD_FLOOR_RATIO = 1.15
# A clock pin under this share of its clock's rate is behind a clock gate of the RTL.
GATED_RATE_SHARE = 0.9


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def bank_of(flop):
    return INDEX.sub("", flop.split("$", 1)[0])


def row_of(flop):
    indices = INDEX.findall(flop.split("$", 1)[0])
    return indices[0][1:-1] if len(indices) > 1 else ""


def fold(bank):
    # Instances of one block at the top (u_reasm0 to u_reasm3) share a row of the tables.
    head, dot, rest = bank.partition(".")
    return re.sub(r"\d+$", "*", head) + dot + rest if dot else bank


def read_power(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            raise InputError(f"{path}: columns are {header}, not {POWER_COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(POWER_COLUMNS):
                raise InputError(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number} has a field that is no number")
            if any(math.isnan(value) or value < 0 for value in values):
                raise InputError(f"{path} line {number} has a negative or undefined power")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def read_activity(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            # The table ends where the loop that applies it begins.
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path} line {number} is not an activity line: {line[:80]}")
            pins[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not pins:
        raise InputError(f"{path} holds no activity")
    return pins


def read_slack(path):
    banks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != SLACK_COLUMNS:
            raise InputError(f"{path}: columns are {reader.fieldnames}, not {SLACK_COLUMNS}")
        for number, row in enumerate(reader, 2):
            if None in row or None in row.values():
                raise InputError(f"{path} line {number} does not have {len(SLACK_COLUMNS)} fields")
            slack = None if row["worst_d_slack_ps"] == "none" else float(row["worst_d_slack_ps"])
            banks[row["bank"]] = {"clock": row["clock"], "flops": int(row["flops"]), "slack": slack}
    if not banks:
        raise InputError(f"{path} holds no bank")
    return banks


def read_enables(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ENABLE_COLUMNS:
            raise InputError(f"{path}: columns are {reader.fieldnames}, not {ENABLE_COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if row["kind"] not in ("rate", "level", "inverse", "valid"):
            raise InputError(f"{path} line {number}: kind {row['kind']} is not rate, level, inverse or valid")
    return rows


def pin_activity(activity, register, pin):
    # Synthesis adds a cell suffix to every flop name, so the register is found by its prefix.
    found = [key for key in activity if key.startswith(register + "$") and key.endswith("." + pin)]
    if len(found) != 1:
        raise InputError(f"enable register {register}: {len(found)} {pin} pins in the activity")
    return activity[found[0]]


def domain_of_clock(name):
    return re.sub(r"^p\d+_", "", name)


def classify(instance, cell, activity, fastest):
    if MACRO_CELL.match(cell):
        return "macro"
    if cell.startswith("ICG") or CLOCK_NAME.match(instance.rsplit(".", 1)[-1]):
        return "clock network"
    if FLOP_CELL.match(cell):
        return "sequential"
    for pin in ("Y", "Q", "QN", "GCLK"):
        entry = activity.get(f"{instance}.{pin}")
        if entry and entry[0] > fastest:
            return "clock network"
    return "combinational"


def level_tables(level, signoff, slack_path, enables, gate_power_w):
    power = read_power(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    slack = read_slack(slack_path)

    # A data net toggles at most once a core_clk cycle, any clock faster than that.
    fastest = 1.01e9 / CLOCK_PERIOD_NS["core_clk"]
    flops = {}
    units, kinds, domains = {}, {}, {}
    unit_flop_domain = {}
    for instance, cell, internal, switching, leakage, total in power:
        kind = classify(instance, cell, activity, fastest)
        unit = instance.split(".", 1)[0] if "." in instance else "(no unit)"
        unit = fold(unit + ".x").rsplit(".", 1)[0] if level == "mms_top" else unit
        units.setdefault(unit, [0.0, 0])
        units[unit][0] += total
        units[unit][1] += 1
        kinds.setdefault(kind, 0.0)
        kinds[kind] += internal + switching
        kinds.setdefault("leakage", 0.0)
        kinds["leakage"] += leakage
        if kind == "macro":
            domain = "core_clk (SRAM)" if cell.startswith("fakeram") else "partition"
        elif kind == "sequential" and cell != "ICGx1_ASAP7_75t_R":
            bank = bank_of(instance)
            if bank not in slack:
                raise InputError(f"{level}: flop {instance} of bank {bank} has no row in {slack_path}")
            clock = slack[bank]["clock"].split("+")[0]
            domain = domain_of_clock(clock)
            clock_rate, _ = activity.get(f"{instance}.CLK", (None, None))
            if clock_rate is None:
                raise InputError(f"{level}: no activity at {instance}.CLK")
            q_rate = activity.get(f"{instance}.QN", activity.get(f"{instance}.Q", (0.0, 0.0)))[0]
            frequency = 1e9 / CLOCK_PERIOD_NS[domain]
            flops[instance] = {
                "bank": bank, "cell": cell, "clock": clock, "domain": domain, "internal": internal,
                "total": total, "gated": clock_rate < GATED_RATE_SHARE * 2 * frequency,
                "change": q_rate / 2 / frequency, "frequency": frequency,
            }
            unit_flop_domain.setdefault(unit, {}).setdefault(domain, 0)
            unit_flop_domain[unit][domain] += 1
        else:
            domain = None
        if domain:
            domains.setdefault(domain, 0.0)
            domains[domain] += total

    # Cells other than flops and SRAMs take the clock named by the clock buffer, else the one that
    # clocks most flops of their unit. Cells outside any unit stay unassigned.
    for instance, cell, internal, switching, leakage, total in power:
        if instance in flops or MACRO_CELL.match(cell):
            continue
        unit = instance.split(".", 1)[0] if "." in instance else "(no unit)"
        unit = fold(unit + ".x").rsplit(".", 1)[0] if level == "mms_top" else unit
        named = [clock for clock in CLOCK_PERIOD_NS if instance.endswith(clock)]
        if named:
            domain = named[0]
        elif unit in unit_flop_domain:
            domain = max(unit_flop_domain[unit].items(), key=lambda item: item[1])[0]
        else:
            domain = "unassigned"
        domains.setdefault(domain, 0.0)
        domains[domain] += total

    # Clock-pin floor of each flop master and clock: the median power of the flops whose Q stays.
    floors = {}
    for flop in flops.values():
        if flop["change"] < STATIC_FRACTION and not flop["gated"]:
            floors.setdefault((flop["cell"], flop["domain"]), []).append(flop["internal"])
    floors = {key: statistics.median(values) for key, values in floors.items()}

    banks = {}
    for name, flop in flops.items():
        bank = banks.setdefault(flop["bank"], {"flops": [], "rows": {}})
        bank["flops"].append(flop)
        bank["rows"].setdefault(row_of(name), []).append(flop)

    table = []
    for name, bank in banks.items():
        members = bank["flops"]
        first = members[0]
        floor_key = (first["cell"], first["domain"])
        floor = floors.get(floor_key)
        if floor is None:
            floor = floors.get(("SDFHx1_ASAP7_75t_R", first["domain"]))
        if floor is None:
            raise InputError(f"{level}: no clock-pin floor for {floor_key}")
        total = sum(flop["total"] for flop in members)
        mean = total / len(members)
        # A bank drawing less than the floor of its master (another VT or a lighter clock wire)
        # can lose at most what it draws.
        floor = min(floor, mean)
        gated = sum(flop["gated"] for flop in members) > len(members) / 2
        held = (not gated and mean < HELD_FLOOR_RATIO * floor
                and statistics.mean(flop["change"] for flop in members) < HELD_FRACTION)
        change_bound = statistics.mean(max(flop["change"] for flop in row) for row in bank["rows"].values())
        row = {
            "level": level, "bank": name, "clock": first["clock"], "bits": len(members), "power_w": total,
            "mean_w": mean, "floor_w": floor, "change": change_bound, "gated": gated, "held": held,
            "slack": slack[name]["slack"], "rows": len(bank["rows"]),
            "enable": next((entry for entry in enables if fnmatch.fnmatchcase(name, entry["bank"])), None),
        }
        if row["enable"] and not gated:
            estimate_enable(row, bank, activity, first["frequency"])
        else:
            row["duty"], row["duty_from"] = change_bound, "data"
        row["saving_w"] = saving(row, bank, floor, gate_power_w)
        if slack[name]["flops"] != len(members):
            raise InputError(f"{level}: bank {name} has {len(members)} flops in the power results and "
                             f"{slack[name]['flops']} in {slack_path}")
        table.append(row)
    return power, units, kinds, domains, table


def estimate_enable(row, bank, activity, frequency):
    entry = row["enable"]
    scope = row["bank"].rsplit(".", 1)[0]
    duties = {}
    for index in bank["rows"]:
        register = entry["enable"].format(scope=scope, row=index)
        if "{row}" in entry["enable"] and index == "":
            raise InputError(f"bank {row['bank']} has one row, and its enable {entry['enable']} takes a row")
        rate, duty_qn = pin_activity(activity, register, "QN")
        high = 1.0 - duty_qn
        scale = float(entry["scale"])
        if entry["kind"] == "rate":
            duties[index] = min(1.0, scale * rate / frequency)
        elif entry["kind"] == "level":
            duties[index] = high
        elif entry["kind"] == "inverse":
            duties[index] = 1.0 - high
        else:
            duties[index] = min(1.0, scale * high)
        # The data change on no more cycles than the enable is asserted.
        changes = max(flop["change"] for flop in bank["rows"][index])
        duties[index] = max(duties[index], changes)
    row["row_duty"] = duties
    row["duty"] = sum(duties[index] * len(bank["rows"][index]) for index in duties) / row["bits"]
    row["duty_from"] = {"rate": "pointer", "level": "enable", "inverse": "bound", "valid": "valid"}[entry["kind"]]


def saving(row, bank, floor, gate_power_w):
    if row["gated"]:
        return 0.0
    duties = row.get("row_duty") or {index: row["duty"] for index in bank["rows"]}
    return sum(len(bank["rows"][index]) * floor * (1.0 - duties[index]) for index in duties) \
        - len(duties) * gate_power_w


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Power by unit, clock, kind and register bank, with gating estimates")
    parser.add_argument("--release", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "SIGNOFF_CFG_DIR", "SLACK_CSV"))
    parser.add_argument("--enables", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    try:
        enables = read_enables(args.enables)
        args.out.mkdir(parents=True, exist_ok=True)
        stamp = (f"Written by scripts/power_banks.py for release {args.release} from sign-off's power results and "
                 f"the bank slacks at SS of flow/scripts/power_banks.tcl.")
        gate_power_w = None
        summary = [stamp, ""]
        candidates = []
        for level, signoff, slack_path in args.level:
            signoff = Path(signoff)
            # A new gate costs what the busiest gate of the RTL on core_clk draws inside, which
            # takes the gate's latch and clock pin at their worst. Only the partition holds such gates.
            if gate_power_w is None:
                activity = read_activity(signoff / "activity" / "activity.tcl")
                core_rate = 2e9 / CLOCK_PERIOD_NS["core_clk"]
                gates = [internal for instance, cell, internal, *_ in read_power(signoff / "power" / "instances.tsv")
                         if cell.startswith("ICGx1")
                         and activity.get(f"{instance}.CLK", (0.0, 0.0))[0] > GATED_RATE_SHARE * core_rate]
                if not gates:
                    raise InputError(f"{signoff}: no clock gate of the RTL on core_clk to take a gate's own power from")
                gate_power_w = max(gates)
                summary.append(f"A gate's own power is taken as {gate_power_w * 1e6:.2f} uW, the largest internal "
                               f"power of the {len(gates)} clock gates of the RTL on core_clk in {level}.")
                summary.append("")
            power, units, kinds, domains, table = level_tables(level, signoff, Path(slack_path), enables,
                                                               gate_power_w)
            total = sum(row[5] for row in power)
            for name, figures in (("units", units), ("kinds", kinds), ("domains", domains)):
                values = [value[0] if isinstance(value, list) else value for value in figures.values()]
                if abs(sum(values) - total) > 1e-9 * max(1.0, len(power)):
                    raise InputError(f"{level}: the {name} add up to {sum(values)} W, not {total} W")

            summary.append(f"{level}: {len(power)} instances, {mw(total, 2)} mW in the sign-off power results")
            summary.append("")
            summary.append(rst_table(["unit", "cells", "mW", "share"],
                                     [[unit, count, mw(value), f"{100 * value / total:.1f}%"]
                                      for unit, (value, count) in sorted(units.items(), key=lambda item: -item[1][0])]))
            summary.append("")
            summary.append(rst_table(["kind", "mW", "share"],
                                     [[kind, mw(value), f"{100 * value / total:.1f}%"]
                                      for kind, value in sorted(kinds.items(), key=lambda item: -item[1])]))
            summary.append("")
            summary.append(rst_table(["clock", "mW", "share"],
                                     [[domain, mw(value), f"{100 * value / total:.1f}%"]
                                      for domain, value in sorted(domains.items(), key=lambda item: -item[1])]))
            summary.append("")

            with open(args.out / f"{level}_banks.tsv", "w") as handle:
                handle.write(f"# {stamp}\n")
                handle.write("bank\tclock\tbits\tpower_mw\tmean_uw\tfloor_uw\tchange_bound\tduty\tduty_from\t"
                             "slack_ps\tmark\tsaving_mw\n")
                for row in sorted(table, key=lambda row: -row["power_w"]):
                    mark = "rtl-gated" if row["gated"] else ("held" if row["held"] else "")
                    slack_text = "none" if row["slack"] is None else f"{row['slack']:.1f}"
                    handle.write(f"{row['bank']}\t{row['clock']}\t{row['bits']}\t{mw(row['power_w'])}\t"
                                 f"{row['mean_w'] * 1e6:.3f}\t{row['floor_w'] * 1e6:.3f}\t{row['change']:.4f}\t"
                                 f"{row['duty']:.4f}\t{row['duty_from']}\t{slack_text}\t{mark}\t"
                                 f"{mw(row['saving_w'])}\n")
            candidates += [row for row in table if row["held"] or row["enable"]]

        # Banks of one block at the top are summed over its instances.
        folded = {}
        for row in candidates:
            key = (row["level"], fold(row["bank"]) if row["level"] == "mms_top" else row["bank"])
            entry = folded.setdefault(key, {"bits": 0, "power_w": 0.0, "saving_w": 0.0, "duty_bits": 0.0,
                                            "slack": None, "duty_from": row["duty_from"], "held": False,
                                            "enable": row["enable"], "copies": 0})
            entry["bits"] += row["bits"]
            entry["power_w"] += row["power_w"]
            entry["saving_w"] += row["saving_w"]
            entry["duty_bits"] += row["duty"] * row["bits"]
            entry["held"] |= row["held"]
            entry["copies"] += 1
            if row["slack"] is not None and (entry["slack"] is None or row["slack"] < entry["slack"]):
                entry["slack"] = row["slack"]
        ranked = sorted(folded.items(), key=lambda item: -item[1]["saving_w"])
        rows = []
        for (level, bank), entry in ranked[:args.top]:
            slack_text = "none" if entry["slack"] is None else f"{entry['slack']:.1f}"
            rows.append([level, bank, entry["bits"], mw(entry["power_w"]), slack_text,
                         f"{entry['duty_bits'] / entry['bits']:.3f}", entry["duty_from"], mw(entry["saving_w"])])
        summary.append(f"Gating candidates, the {args.top} largest savings")
        summary.append("")
        summary.append(rst_table(["level", "bank", "bits", "mW", "slack SS ps", "duty", "duty from", "saving mW"],
                                 rows))
        summary.append("")
        for level in PLAN_BANKS:
            named = [(key, entry) for key, entry in ranked if key[0] == level
                     and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in PLAN_BANKS[level])]
            summary.append(f"{level}: the plan's banks save {mw(sum(entry['saving_w'] for _, entry in named))} mW"
                           f" ({mw(sum(e['saving_w'] for k, e in ranked if k[0] == level and e['saving_w'] > 0))}"
                           f" mW over every candidate with a saving)")
        (args.out / "power_banks.rst").write_text("\n".join(summary) + "\n")
        print("\n".join(summary))
    except (InputError, OSError) as error:
        print(f"power_banks: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
