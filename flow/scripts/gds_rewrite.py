#!/usr/bin/env python3
"""Writes a GDS stream again without dates, and fills macro cells that have no layout from their LEF."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--abstracts", metavar="TECH",
                    help="fill empty cells from the LEF files that this KLayout technology lists")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)

# ABSTRACTS
# A cell that the stream leaves empty takes its LEF macro, read with the layer map that the DEF of
# the stream was read with: outline, pins and labels. The obstructions cover whole metal layers
# and are left out, since as drawn metal they would join every pin.
filled = []
if args.abstracts:
    technology = db.Technology()
    technology.load(args.abstracts)
    options = technology.load_layout_options
    # The flow writes the LEF paths relative to the real folder, links resolved, so they are read so.
    lef_files = [os.path.normpath(os.path.join(os.path.dirname(os.path.realpath(args.abstracts)), name))
                 for name in options.lefdef_config.lef_files]
    options.lefdef_config.lef_files = []
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
    for lef in lef_files:
        with open(lef) as handle:
            macros = {line.split()[1] for line in handle if line.startswith("MACRO ")}
        if not macros & empty:
            continue
        abstracts = db.Layout()
        abstracts.read(lef, options)
        for name in sorted(macros & empty):
            cell = layout.cell(name)
            cell.copy_shapes(abstracts.cell(name))
            empty.discard(name)
            filled.append(name)
            print(f"gds_rewrite: {name} abstract from {lef}, outline {cell.bbox().to_dtype(layout.dbu)}")

    # A cell still empty is a macro with neither GDS nor LEF.
    if empty:
        sys.exit("gds_rewrite: cells without layout or abstract: " + " ".join(sorted(empty)))

# STREAM
# Dates are written as zeros, so that the same layout gives the same bytes on every run.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.target, save)
print(f"gds_rewrite: {args.target} written, {layout.cells()} cells, {len(filled)} abstracts")
