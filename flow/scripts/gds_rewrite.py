#!/usr/bin/env python3
"""Writes a GDS stream again without dates, and fills macro cells that have no layout from their LEF."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--tech", help="KLayout technology whose LEF settings read the abstracts")
parser.add_argument("--abstract", action="append", default=[], metavar="LEF",
                    help="LEF of macros whose cells are empty in the stream")
args = parser.parse_args()
if args.abstract and not args.tech:
    sys.exit("gds_rewrite: --abstract needs --tech")

layout = db.Layout()
layout.read(args.source)

# ABSTRACTS
# A LEF macro is read with the same layer map as the DEF of the stream: outline, pins and labels.
# Its obstructions cover whole metal layers and are left out, since as drawn metal they would
# join every pin.
filled = []
if args.abstract:
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = []
    for lef in args.abstract:
        abstracts = db.Layout()
        abstracts.read(lef, options)
        for macro in abstracts.each_cell():
            cell = layout.cell(macro.name)
            if cell is None:
                continue
            if not cell.is_empty():
                sys.exit(f"gds_rewrite: {macro.name} already has layout, its abstract from {lef} is not merged")
            cell.copy_shapes(macro)
            filled.append(macro.name)
            print(f"gds_rewrite: {macro.name} abstract from {lef}, outline {cell.bbox().to_dtype(layout.dbu)}")

    # Every cell must now hold something: an empty one is a macro whose abstract is missing.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        sys.exit("gds_rewrite: cells without layout or abstract: " + " ".join(empty))

# STREAM
# Dates are written as zeros, so that the same layout gives the same bytes on every run.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.target, save)
print(f"gds_rewrite: {args.target} written, {layout.cells()} cells, {len(filled)} abstracts")
