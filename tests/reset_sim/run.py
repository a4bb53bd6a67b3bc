#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def routed(build, level):
    return build / level / "results" / "asap7" / level / "base" / "6_final.v"


# The reset pin is cut from every cell that it reaches, which then sees it inactive
def cut_reset(text, port):
    text, count = re.subn(r"(\.\w+\()" + re.escape(port) + r"(\))", r"\g<1>1'b1\g<2>", text)
    if count == 0:
        sys.exit(f"run.py: no cell takes {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_sim" / "tests")
    options = parser.parse_args()
    build = options.build.resolve()
    inputs = {"port.v": routed(build, "mms_port"), "top.v": routed(build, "mms_top")}
    for path in inputs.values():
        if not path.exists():
            sys.exit(f"run.py: {path} is missing")

    passed = 0
    failed = 0
    for line in (ROOT / "tests" / "cases" / "reset_sim" / "cases.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        case, level, edited, reset, unknown = line.split()
        out = options.out.resolve() / case
        out.mkdir(parents=True, exist_ok=True)
        files = dict(inputs)
        if edited != "-":
            try:
                text = cut_reset(inputs[edited].read_text(), reset)
            except SystemExit as error:
                print(f"FAIL {case} was not made: {error}")
                failed += 1
                continue
            files[edited] = out / edited
            files[edited].write_text(text)

        command = [ROOT / "tools" / "reset_sim.sh", level, out / "run", "--netlist"]
        command += [files["port.v"]] if level == "mms_port" else [files["top.v"], files["port.v"]]
        result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        found = set(re.findall(r"^reset_sim: (\w+) unknown in", output, re.M))

        # A good case must pass. A bad one must fail with at least the outputs named unknown.
        if unknown == "-":
            good = result.returncode == 0 and f"RESET_SIM PASS {level}" in output
            verdict = "passed" if good else "was refused"
        else:
            expected = set(unknown.split(","))
            good = result.returncode != 0 and expected <= found
            verdict = f"refused with {len(found)} outputs unknown"
            if expected - found:
                verdict += f", not {', '.join(sorted(expected - found))}"
        print(f"{'ok  ' if good else 'FAIL'} {case} {verdict}")
        if not good:
            print(output)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
