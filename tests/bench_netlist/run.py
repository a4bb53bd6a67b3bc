#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "reset_sim"))
from run import cut_reset  # noqa: E402

# Each copy of the partition netlist has one reset pin cut, and the bench must fail on it
CASES = [("tx_reset_cut", "tx_rst_n"), ("rx_reset_cut", "rx_rst_n")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--test", default="resets")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()
    if not options.partition.exists():
        sys.exit(f"run.py: {options.partition} is missing")

    passed = 0
    failed = 0
    for case, reset in CASES:
        out = options.out.resolve() / case
        out.mkdir(parents=True, exist_ok=True)
        netlist = out / "mms_port.v"
        netlist.write_text(cut_reset(options.partition.read_text(), reset))
        command = [ROOT / "tools" / "bench_netlist.sh", options.test, out / "run", netlist, "--"] + options.files
        result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True)
        log = out / "run" / "sim.log"
        verdict = re.search(r"^BENCH FAIL \((\d+) errors\)", log.read_text() if log.exists() else "", re.M)
        good = result.returncode != 0 and verdict is not None
        print(f"{'ok  ' if good else 'FAIL'} {case} {f'refused with {verdict.group(1)} errors' if good else 'was not refused'}")
        if not good:
            print(result.stdout + result.stderr)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
