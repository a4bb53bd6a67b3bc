#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CASES = ROOT / "tests" / "cases" / "figures"
FIXTURES = ROOT / "tests" / "fixtures" / "figures"
CHECK = ROOT / "scripts" / "check_figures.py"
TARGETS = ROOT / "scripts" / "figure_targets.toml"
PORT_RESULTS = ROOT / "build" / "mms_port" / "results" / "asap7" / "mms_port" / "base"


def check(figures):
    result = subprocess.run([sys.executable, str(CHECK), str(figures), str(TARGETS)],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    return result.returncode, [line for line in lines if line.startswith("FAIL")], lines


# FIGURES FILES
# Each case edits one item of a file that sits exactly at the limits, and must fail on that item only.
def edited(lines, change, key, value):
    out = []
    for line in lines:
        if line.split()[0] != key:
            out.append(line)
        elif change == "set":
            out.append(f"{key} {value}")
        elif change == "bare":
            out.append(key)
        elif change == "repeat":
            out += [line, line]
    if change == "add":
        out.append(f"{key} {value}")
    if out == lines:
        raise ValueError(f"{change} {key} leaves the file as it was")
    return out


def figure_cases(out):
    failures = 0
    for level in ("mms_port", "mms_top"):
        status, failed, lines = check(CASES / f"{level}_limits.txt")
        if status != 0 or failed:
            print(f"FAIL {level}_limits: figures at the limits do not pass")
            print("\n".join(lines))
            failures += 1
        else:
            print(f"PASS {level}_limits: passes at the limits")

    (out / "absent.txt").unlink(missing_ok=True)
    status, failed, lines = check(out / "absent.txt")
    if status != 0 and failed:
        print(f"PASS absent_file: {failed[0]}")
    else:
        print("FAIL absent_file: a missing figures file was not failed")
        failures += 1

    for row in (CASES / "cases.txt").read_text().splitlines():
        if not row.strip() or row.startswith("#"):
            continue
        name, level, change, key, *value = row.split()
        base = (CASES / f"{level}_limits.txt").read_text().splitlines()
        figures = out / f"{name}.txt"
        figures.write_text("\n".join(edited(base, change, key, " ".join(value))) + "\n")
        status, failed, lines = check(figures)
        if status != 0 and failed and all(key in line for line in failed):
            print(f"PASS {name}: {failed[0]}")
        else:
            print(f"FAIL {name}: expected a failure on {key} alone, got exit {status}")
            print("\n".join(lines))
            failures += 1
    return failures


# LAYOUTS
def run_figures(out, name, config, extra):
    work = out / name
    figures = work / "figures.txt"
    command = ["make", "--no-print-directory", "-f", f"{os.environ['FLOW_HOME']}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/{config}/config.mk", f"WORK_HOME={work}",
               f"OPENROAD_EXE={os.environ['OPENROAD_EXE']}", "NUM_CORES=4", "run",
               f"RUN_SCRIPT={ROOT}/flow/scripts/layout_figures.tcl", "RUN_LOG_NAME_STEM=layout_figures",
               "CORNERS=", "CORNER=WC", f"FIGURES_FILE={figures}"] + extra
    with open(work.with_suffix(".log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=900)
    return figures


# The verdict on one item. Given the lines of a reference run, every other line must be as it was.
def expect(name, figures, key, verdict, reference=None):
    if not figures.exists():
        print(f"FAIL {name}: no figures written, see {figures.parent}.log")
        return 1, []
    status, failed, lines = check(figures)
    items = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    line = next((line for line in items if line.split()[1] == key), "")
    others = [line for line in items if line.split()[1] != key]
    if line.startswith(verdict) and (reference is None or others == reference):
        print(f"PASS {name}: {line}")
        return 0, others
    print(f"FAIL {name}: expected {verdict} on {key}{'' if reference is None else ' and no other change'}")
    print("\n".join(lines))
    return 1, others


def layout_cases(out):
    for variable in ("FLOW_HOME", "OPENROAD_EXE"):
        if not os.environ.get(variable):
            print(f"FAIL layouts: {variable} is not set")
            return 1
    routed = PORT_RESULTS / "6_final.odb"
    if not routed.exists():
        print(f"FAIL layouts: {routed} is missing, so the partition is not routed")
        return 1
    failures = 0
    spef = f"FIGURES_SPEF={PORT_RESULTS / '6_final.spef'}"

    # The routed partition as it is, then on a core cut by a tenth.
    figures = run_figures(out, "port_routed", "mms_port", [f"FIGURES_LAYOUT={routed}", spef])
    failed, routed_lines = expect("port_routed", figures, "utilization_pct", "PASS")
    failures += failed
    shrunk = out / "port_shrunk.odb"
    with open(out / "port_shrink.log", "w") as log:
        subprocess.run([os.environ["OPENROAD_EXE"], "-no_init", "-exit", "-threads", "4",
                        str(HERE / "shrink_core.tcl")], stdout=log, stderr=subprocess.STDOUT,
                       env=dict(os.environ, SHRINK_SOURCE=str(routed), SHRINK_FILE=str(shrunk)), timeout=600)
    figures = run_figures(out, "port_shrunk", "mms_port", [f"FIGURES_LAYOUT={shrunk}", spef])
    failures += expect("port_shrunk", figures, "utilization_pct", "FAIL", routed_lines)[0]

    # Macros of the top on their planned sites, then with u_port1 moved 4.32 um south. The outline
    # stands in for the partition's abstract, and timing is not run, so only the channels are judged.
    lefs = f"{os.environ['FLOW_HOME']}/platforms/asap7/lef"
    extra = ["FIGURES_TIMING=0",
             f"ADDITIONAL_LEFS={lefs}/fakeram_256x128.lef {lefs}/fakeram7_64x21.lef {FIXTURES}/mms_port_outline.lef"]
    for name, verdict in (("top_macros", "PASS"), ("top_port_moved", "FAIL")):
        figures = run_figures(out, name, "mms_top", [f"FIGURES_LAYOUT={FIXTURES}/{name}.def"] + extra)
        failures += expect(name, figures, "channel_max_um", verdict)[0]
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the layout figures check.")
    parser.add_argument("--layout", action="store_true", help="also measure real and altered layouts")
    parser.add_argument("--out", default=str(ROOT / "build" / "figures" / "tests"))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = figure_cases(out)
    if args.layout:
        failures += layout_cases(out)
    else:
        print("Layout cases not run (--layout)")
    print(f"Figure check tests: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
