#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "bench", "resets", "clocks"):
    sys.exit("usage: design_files.py DESIGN.json files|bench|resets|clocks")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

if sys.argv[2] == "files":
    words = design["files"]
elif sys.argv[2] == "bench":
    words = design["bench"]["files"]
elif sys.argv[2] == "clocks":
    words = [clock["port"] for clock in design["clocks"]]
else:
    resets = [design["reset"]] + design.get("more_resets", [])
    words = [reset["port"] for reset in resets]
print(" ".join(words))
