#!/usr/bin/env python3
"""Lists every file of the hand-off folder with its view, level, mode, corner, commit and run."""
import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

SRAM_VIEWS = "SRAM timing from typical-only views, derated by 10% each way"
SRAM_ABSTRACTS = "SRAMs drawn as their LEF abstracts (outline, pins, labels)"
SDC_NOTE = "sources the sign-off SDC helper for at_mean_arrival, which a chip tool must provide"

# FILES OF ONE LEVEL
# name, view, mode, corner, whether SRAMs at the level make it an estimate, and why
LEVEL_FILES = [
    ("{level}.gds", "layout", "-", "-", SRAM_ABSTRACTS,
     "stream written without dates, the top with the partition's own stream under each instance"),
    ("{level}.lef", "abstract", "-", "-", None, ""),
    ("{level}_slow.lib", "timing model", "func", "SS", SRAM_VIEWS,
     "written in a session of its own from the functional constraints without the ports' driving cell, "
     "scan_en left free as in layout"),
    ("{level}_typical.lib", "timing model", "func", "TT", SRAM_VIEWS,
     "as the SS model"),
    ("{level}_fast.lib", "timing model", "func", "FF", SRAM_VIEWS,
     "as the SS model"),
    ("{level}.v", "netlist", "-", "-", None, "as routed"),
    ("{level}.spef", "parasitics", "-", "SS TT FF", None, None),
    ("{level}_func.sdc", "constraints", "func", "SS TT FF", None, SDC_NOTE),
    ("{level}_shift.sdc", "constraints", "shift", "SS TT FF", None, SDC_NOTE),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True, capture_output=True,
                          text=True).stdout.strip()
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"], check=True,
                             capture_output=True, text=True).stdout.strip()
    return head + (" dirty" if changes else "")


# One SPEF stands for every corner only while the extraction rules hold a single model.
def spef_note(rules):
    models = [line for line in Path(rules).read_text().splitlines() if re.match(r"DensityModel\s+\d+\s*$", line)]
    if len(models) != 1:
        raise ValueError(f"{rules} holds {len(models)} extraction models: write a SPEF for each corner")
    return "one SPEF for every corner, since the extraction rules hold a single model"


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--root", required=True, help="checkout that made the hand-off")
parser.add_argument("--run", action="append", required=True, metavar="LEVEL=RUN")
parser.add_argument("--extraction-rules", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--sram-levels", nargs="*", default=[], help="levels that hold SRAMs")
args = parser.parse_args()

folder = Path(args.folder)
try:
    commit = checkout_commit(args.root)
    parasitics = spef_note(args.extraction_rules)
    runs = dict(item.split("=", 1) for item in args.run)
    if set(runs) != set(args.levels) or not all(runs.values()):
        raise ValueError("every level needs its run: " + " ".join(args.run))
    both_runs = " ".join(f"{level} {runs[level]}" for level in args.levels)
    rows = []
    for level in args.levels:
        for pattern, view, mode, corner, sram_reason, note in LEVEL_FILES:
            name = f"{level}/{pattern.format(level=level)}"
            basis = "routed database"
            if sram_reason and level in args.sram_levels:
                basis = f"estimate: {sram_reason}"
            rows.append((name, view, level, mode, corner, runs[level], basis,
                         parasitics if note is None else note))
    rows.append(("skew_schedule.csv", "skew schedule", " ".join(args.levels), "func", "SS FF", both_runs,
                 "routed database, estimate where its basis column says so",
                 "realized offsets, setup slack at SS and hold slack at FF of every scheduled sink"))
    rows.append(("hold_buffers.csv", "hold buffers", " ".join(args.levels), "-", "-", both_runs, "routed database",
                 "count and area of the hold buffers of each level"))

    listed = {row[0] for row in rows}
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    present.discard("manifest.csv")
    if listed - present:
        raise ValueError("missing from the hand-off: " + " ".join(sorted(listed - present)))
    if present - listed:
        raise ValueError("not described by the manifest: " + " ".join(sorted(present - listed)))

    with open(folder / "manifest.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "view", "level", "mode", "corner", "commit", "run", "basis", "note", "sha256"])
        for name, view, level, mode, corner, run, basis, note in rows:
            writer.writerow([name, view, level, mode, corner, commit, run, basis, note,
                             sha256(folder / name)])
except (OSError, ValueError, subprocess.CalledProcessError) as error:
    sys.exit(f"handoff manifest: {error}")
print(f"handoff manifest: {len(rows)} files, commit {commit}, runs {both_runs}")
