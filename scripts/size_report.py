#!/usr/bin/env python3
"""Per-unit cells, registers and area of one or more synthesized levels, as reStructuredText."""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
USAGE = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")
RESULT = re.compile(r"^(cells|registers|area)\s+([0-9.]+)\s*$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# Generate scopes, clock gates, synchronizer stages and SRAM wrappers belong to the unit around them
FOLDED = re.compile(r"^(g_\w+(\[\d+\])?|u_gate|u_icg|u_macro|u_\w+_gate|u_sync_\w+|u_bank\d+|u_desc)$")
SYNCHRONIZER = re.compile(r"^u_\w*(rst|sync)\w*$")
MAX_DEPTH = 2


class ReportError(Exception):
    pass


def unit_of(cell_name):
    parts = cell_name.lstrip("\\").split(".")[:-1]
    path = []
    for part in parts:
        if FOLDED.match(part) or len(path) == MAX_DEPTH:
            break
        path.append(part)
    if not path:
        return "own logic"
    if len(path) == 1 and SYNCHRONIZER.match(path[0]):
        return "reset and pulse synchronizers"
    path[0] = re.sub(r"(\D)\d+$", r"\1<N>", path[0])
    return ".".join(path)


def read_cells(netlist, macros):
    cells = []
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell_type, name = match.groups()
            cells.append((cell_type, name, bool(macros.search(cell_type))))
    if not cells:
        raise ReportError(f"{netlist}: no cell instances found")
    return cells


def read_usage(path):
    areas, total = {}, None
    with open(path) as handle:
        for line in handle:
            match = USAGE.match(line)
            if not match:
                continue
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name == "cells":
                total = (count, area)
            else:
                areas[name] = (count, area)
    if total is None or not areas:
        raise ReportError(f"{path}: no cell usage table")
    return areas, total


def read_results(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = RESULT.match(line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"cells", "registers", "area"}:
        raise ReportError(f"{path}: cells, registers or area missing")
    return figures


def level_table(args_level, macros):
    name, units_netlist, units_usage, flat_netlist, flat_results = args_level
    cells = read_cells(units_netlist, macros)
    areas, (usage_cells, usage_area) = read_usage(units_usage)

    # The netlist and the usage table of the same run must agree before anything is attributed
    counted = defaultdict(int)
    for cell_type, _, _ in cells:
        counted[cell_type] += 1
    for cell_type, number in counted.items():
        if cell_type not in areas or areas[cell_type][0] != number:
            raise ReportError(f"{units_netlist}: {number} x {cell_type} disagrees with {units_usage}")
    if len(cells) != usage_cells:
        raise ReportError(f"{units_netlist}: {len(cells)} cells against {usage_cells} in {units_usage}")

    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "flat": 0, "places": set()})
    macro_row = {"cells": 0, "area": 0.0}
    for cell_type, cell_name, is_macro in cells:
        area = areas[cell_type][1] / areas[cell_type][0]
        if is_macro:
            macro_row["cells"] += 1
            macro_row["area"] += area
            continue
        unit = unit_of(cell_name)
        row = rows[unit]
        row["cells"] += 1
        row["area"] += area
        row["places"].add(cell_name.lstrip("\\").split(".")[0] if "<N>" in unit else "")
        if REGISTER_CELL.match(cell_type):
            row["registers"] += 1

    flat_registers = 0
    for cell_type, cell_name, is_macro in read_cells(flat_netlist, macros):
        if not is_macro and REGISTER_CELL.match(cell_type):
            rows[unit_of(cell_name)]["flat"] += 1
            flat_registers += 1
    flat = read_results(flat_results)
    if flat_registers != int(flat["registers"]):
        raise ReportError(f"{flat_netlist}: {flat_registers} registers against {int(flat['registers'])} reported")

    labels = {}
    for unit, row in rows.items():
        places = len(row["places"] - {""})
        labels[unit] = (f"``{unit}``" if unit.startswith("u_") else unit) + (f" ({places} x)" if places > 1 else "")
    unit_width = max(len(label) for label in list(labels.values()) + ["macros and partitions", "total, unit run"])
    columns = [unit_width, 7, 9, 9, 10]
    rule = " ".join("=" * width for width in columns)

    def line(*fields):
        text = f"{fields[0]:<{columns[0]}}"
        for field, width in zip(fields[1:], columns[1:]):
            text += f" {field:>{width}}"
        return text.rstrip()

    out = [rule, line("unit", "cells", "registers", "area um2", "registers"),
           line("", "", "", "", "flat run"), rule]
    unit_cells = unit_registers = 0
    unit_area = 0.0
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        out.append(line(labels[unit], f"{row['cells']:,}", f"{row['registers']:,}", f"{row['area']:,.1f}", f"{row['flat']:,}"))
        unit_cells += row["cells"]
        unit_registers += row["registers"]
        unit_area += row["area"]
    if macro_row["cells"]:
        out.append(line("macros and partitions", f"{macro_row['cells']:,}", "0", f"{macro_row['area']:,.1f}", "0"))
    out.append(line("total, unit run", f"{unit_cells + macro_row['cells']:,}", f"{unit_registers:,}",
                    f"{unit_area + macro_row['area']:,.1f}", ""))
    out.append(line("total, flat run", f"{int(flat['cells']):,}", f"{int(flat['registers']):,}",
                    f"{flat['area']:,.1f}", f"{flat_registers:,}"))
    out.append(rule)
    if abs(unit_area + macro_row["area"] - usage_area) > 0.5:
        raise ReportError(f"{units_netlist}: area {unit_area + macro_row['area']:.3f} against {usage_area:.3f}")
    return name, out, flat_netlist


def last_commit(*paths):
    try:
        return subprocess.run(["git", "log", "-1", "--format=%h", "--", *paths],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"git: {error}")


def dirty(*paths):
    try:
        return subprocess.run(["git", "status", "--porcelain", "--", *paths],
                              capture_output=True, text=True, check=True).stdout.strip() != ""
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"git: {error}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "UNITS_NETLIST", "UNITS_USAGE", "FLAT_NETLIST", "FLAT_RESULTS"))
    parser.add_argument("--macros", default=r"^(fakeram|mms_port$)")
    parser.add_argument("--cdc-depth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="replace the block between the size-report markers of this file")
    args = parser.parse_args()

    try:
        macros = re.compile(args.macros)
        tables = [level_table(level, macros) for level in args.level]
        sources = ("rtl", "constraints", "designs", "tools/synth.tcl")
        if dirty(*sources):
            raise ReportError("the RTL, constraints or synthesis script differ from the last commit")
        commit = last_commit(*sources)
        rtl_commit = last_commit("rtl")
    except (ReportError, OSError) as error:
        sys.exit(f"size_report: {error}")

    lines = [".. size-report begin", "",
             f"Generated by ``make size-report`` from the sources of commit {commit} (RTL of commit",
             f"{rtl_commit}), slow corner, ``CDC_DEPTH`` {args.cdc_depth}."]
    for name, table, flat_netlist in tables:
        lines += ["", f"``{name}`` (flat netlist sha256 {digest(flat_netlist)}):", ""] + table
    lines += ["", ".. size-report end"]
    block = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(block)

    if args.doc:
        with open(args.doc) as handle:
            text = handle.read()
        pattern = re.compile(r"^\.\. size-report begin\n.*?^\.\. size-report end\n", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"size_report: {args.doc} needs exactly one size-report block")
        with open(args.doc, "w") as handle:
            handle.write(pattern.sub(lambda _: block, text))


if __name__ == "__main__":
    main()
