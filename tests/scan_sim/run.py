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


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance, clock = line.split()
        chains.setdefault(int(chain), []).append((int(position), instance, clock))
    return {chain: sorted(members) for chain, members in chains.items()}


# A place is chain:position in the chain list of the edited level, and -1 is the last position
def flop(chains, place):
    chain, position = (int(word) for word in place.split(":"))
    return chains[chain][position][1]


# NETLIST EDITS
def instance_span(text, name):
    start = text.find(f" \\{name} ")
    if start < 0:
        match = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s+\(", re.M).search(text)
        if not match:
            sys.exit(f"run.py: no instance {name}")
        start = match.start()
    return start, text.index(");", start) + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(((?:\{[^}]*\})|[^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"run.py: {name} has no {pin} connection")
    return match


def swap_si(text, chains, where):
    first, second = (flop(chains, place) for place in where.split(","))
    first_net = connection(text, first, "SI").group(1)
    second_net = connection(text, second, "SI").group(1)
    for name, net in ((first, second_net), (second, first_net)):
        match = connection(text, name, "SI")
        text = text[:match.start(1)] + net + text[match.end(1):]
    return text


def tie_si(text, chains, where):
    match = connection(text, flop(chains, where), "SI")
    return text[:match.start(1)] + "1'b0" + text[match.end(1):]


# Two bits of a bus pin, connected as a concatenation with the most significant bit first
def swap_bits(text, chains, where):
    pin_path, bits = where.split(":")
    instance, pin = pin_path.split(".")
    match = re.compile(r"^\s*\w+\s+" + instance + r"\s+\(", re.M).search(text)
    if not match:
        sys.exit(f"run.py: no instance {instance}")
    end = text.index(");", match.end()) + 2
    bus = re.compile(r"\." + pin + r"\(\{([^}]*)\}\)").search(text, match.end(), end)
    if not bus:
        sys.exit(f"run.py: {instance}.{pin} is not connected bit by bit")
    nets = [net.strip() for net in bus.group(1).split(",")]
    first, second = (len(nets) - 1 - int(bit) for bit in bits.split(","))
    nets[first], nets[second] = nets[second], nets[first]
    return text[:bus.start(1)] + ",\n    ".join(nets) + text[bus.end(1):]


# An inverter is put between the output port bit and whatever drove it
def invert_output(text, chains, port):
    inner = re.sub(r"\W", "_", port) + "inverted"
    text, count = re.subn(r"(?<![\w.\\])" + re.escape(port), inner, text)
    if count == 0:
        sys.exit(f"run.py: nothing drives {port}")
    cell = f" wire {inner};\n INVx2_ASAP7_75t_R {inner}_cell (.A({inner}),\n    .Y({port}));\n"
    first_wire = text.index("\n wire ") + 1
    return text[:first_wire] + cell + text[first_wire:]


# Cells with their pins, the cell and pin that drive each net, and the loads of each net
def read_cells(text):
    cells = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def through_buffers(cells, drivers, net):
    inverted = False
    while net in drivers:
        name, _ = drivers[net]
        master = cells[name][0]
        if not master.startswith(("BUF", "INV", "HB")):
            break
        inverted ^= master.startswith("INV")
        net = cells[name][1]["A"]
    return net, inverted


def clocked_flops(cells, loads, net):
    flops = []
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if master.startswith(("BUF", "INV", "HB")) and pin == "A":
            flops += clocked_flops(cells, loads, cells[name][1]["Y"])
        elif pin == "CLK" and not master.startswith("ICG"):
            flops.append(name)
    return flops


# The first clock gate along the chain whose test pin takes scan_en and whose flops all lie on
# that chain. Tying its SE low leaves its flops to the functional enable, so they stop shifting.
def tie_se(text, chains, where):
    chain = int(where)
    on_chain = {instance for _, instance, _ in chains[chain]}
    cells, drivers, loads = read_cells(text)
    for _, instance, _ in chains[chain]:
        gate, _ = drivers.get(through_buffers(cells, drivers, cells[instance][1]["CLK"])[0], (None, None))
        if gate is None or not cells[gate][0].startswith("ICG"):
            continue
        if through_buffers(cells, drivers, cells[gate][1]["SE"]) != ("scan_en", False):
            continue
        flops = clocked_flops(cells, loads, cells[gate][1]["GCLK"])
        if set(flops) <= on_chain:
            print(f"tie-se: SE of {gate} tied low, {len(flops)} flops behind it")
            match = connection(text, gate, "SE")
            return text[:match.start(1)] + "1'b0" + text[match.end(1):]
    sys.exit(f"run.py: no clock gate on scan_en clocks chain {chain} alone")


# CHAIN LIST EDITS
def list_line(lines, chains, place):
    chain, position = (int(word) for word in place.split(":"))
    position = chains[chain][position][0]
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[:2] == [str(chain), str(position)]:
            return index
    sys.exit(f"run.py: no list line for {place}")


def drop(text, chains, where):
    lines = text.splitlines()
    del lines[list_line(lines, chains, where)]
    return "\n".join(lines) + "\n"


def relabel(text, chains, where):
    place, clock = where.split("=")
    lines = text.splitlines()
    index = list_line(lines, chains, place)
    lines[index] = " ".join(lines[index].split()[:3] + [clock])
    return "\n".join(lines) + "\n"


EDITS = {"swap-si": swap_si, "tie-si": tie_si, "tie-se": tie_se, "swap-bits": swap_bits,
         "invert-output": invert_output, "drop": drop, "relabel": relabel}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan_sim" / "tests")
    options = parser.parse_args()
    build = options.build.resolve()
    inputs = {
        "port.v": routed(build, "mms_port"),
        "port.chains": build / "mms_port" / "scan_chains.txt",
        "top.v": routed(build, "mms_top"),
        "top.chains": build / "mms_top" / "scan_chains.txt",
    }
    for path in inputs.values():
        if not path.exists():
            sys.exit(f"run.py: {path} is missing")

    passed = 0
    failed = 0
    for line in (ROOT / "tests" / "cases" / "scan_sim" / "cases.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        case, level, edited, edit, where, refused = line.split()
        out = options.out.resolve() / case
        out.mkdir(parents=True, exist_ok=True)
        files = dict(inputs)
        if edited != "-":
            chains = read_chains(inputs[edited.split(".")[0] + ".chains"])
            files[edited] = out / edited.replace(".chains", "_chains.txt")
            # An edit that finds nothing to change fails its case, and the other cases still run
            try:
                files[edited].write_text(EDITS[edit](inputs[edited].read_text(), chains, where))
            except SystemExit as error:
                print(f"FAIL {case} was not made: {error}")
                failed += 1
                continue

        command = [str(ROOT / "tools" / "scan_sim.sh")]
        if level == "mms_port":
            command += [files["port.v"], files["port.chains"], out / "run"]
        else:
            command += [files["top.v"], files["top.chains"], out / "run", files["port.v"], files["port.chains"]]
        result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        failing = {int(chain) for chain in re.findall(r"^scan_sim: chain (\d+) has \d+ mismatches", output, re.M)}
        list_refusal = re.search(r"^scan_sim\.sh: (?!failed).*", output, re.M)

        # A good case must pass. A bad one must fail on exactly the chains named, or on the lists.
        if refused == "-":
            good = result.returncode == 0 and "SCAN_SIM PASS" in output
            verdict = "passed" if good else "was refused"
        elif refused == "list":
            good = result.returncode != 0 and list_refusal is not None
            verdict = f"refused: {list_refusal.group(0)}" if good else "was not refused on its lists"
        else:
            expected = {int(chain) for chain in refused.split(",")}
            good = result.returncode != 0 and failing == expected
            verdict = f"refused on chains {sorted(failing)}"
        print(f"{'ok  ' if good else 'FAIL'} {case} {verdict}")
        if not good:
            print(output)
        passed += good
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
