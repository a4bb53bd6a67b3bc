#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: tools/scan_sim.sh DEF|NETLIST.v CHAINS OUT [PARTITION.v PARTITION_CHAINS]" >&2
  exit 2
fi

layout=$1
chains=$2
out=$3
partition=()
if [ $# -eq 5 ]; then
  partition=("$(realpath "$4")" "$(realpath "$5")")
fi
root=$(pwd)
mkdir -p "$out"
work=$(realpath "$out")
rm -f "$work/scan_tb.sv" "$work/macros.v" "$work/sim.log"

# NETLIST OF THE LAYOUT
# A netlist given directly is taken as it is, so that a changed copy can be run. A DEF with
# macros needs their LEFs in EXTRA_LEFS.
if [[ $layout == *.def ]]; then
  netlist=$work/placed.v
  DEF=$(realpath "$layout") NETLIST=$netlist EXTRA_LEFS="${EXTRA_LEFS:-}" \
    laypnr -no_init -exit -threads 4 "$root/scripts/def_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
else
  netlist=$(realpath "$layout")
fi

# CELL MODELS
source "$root/tools/cell_models.sh"
cell_models "$work"

# HARNESS
python3 - "$work/scan_tb.sv" "$work/macros.v" "$netlist" "$chains" "${partition[@]}" <<'PYTHON'
import os
import random
import re
import sys

target, macro_file, netlist, chain_file = sys.argv[1:5]
partition_files = sys.argv[5:7]


def fail(message):
    sys.exit(f"scan_sim.sh: {message}")


def read_module(path):
    text = open(path).read()
    header = re.search(r"module\s+(\w+)\s*\(", text)
    if not header:
        fail(f"no module in {path}")
    name = header.group(1)
    body = text[header.end():text.index("endmodule", header.end())]
    ports = re.findall(r"^\s*(input|output)\s*(\[(\d+):0\])?\s*(\w+)\s*;", body, re.M)
    if len(ports) != len(re.findall(r"^\s*(input|output)\b", body, re.M)):
        fail(f"cannot read every port of {name}")
    return name, body, ports


# Chain list: chain, position, instance, clock
def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            fail(f"cannot read chain line: {line.strip()}")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"chain {chain} has gaps or repeats in its positions")
    return chains


def scan_outputs(name, ports):
    widths = [int(msb) + 1 if vector else 1 for _, vector, msb, port in ports if port == "scan_out"]
    if not widths:
        fail(f"{name} has no scan_out port")
    return widths[0]


def count_scan_flops(body):
    return len(re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", body, re.M))


def instances_of(master, body):
    return re.findall(r"^\s*" + master + r"\s+\\?(\S+)\s*\(", body, re.M)


top, body, ports = read_module(netlist)
listed = read_chains(chain_file)
if sorted(listed) != list(range(scan_outputs(top, ports))):
    fail(f"chains {sorted(listed)} do not match the scan_out port of {top}")

# Every chain of the list is a scan path from scan_in to scan_out. Members are kept as
# (position, hierarchical name, clock) with the names escaped for the harness.
flops = {}
own = 0
for chain, members in listed.items():
    if not members[0][2].startswith("partition:"):
        flops[chain] = [(position, f"\\{instance} ", clock) for position, instance, clock in members]
        own += len(members)

# A partition stands in for one of its chains, whose flops the partition netlist gives
modules = [top]
if partition_files:
    partition, partition_body, partition_ports = read_module(partition_files[0])
    modules.append(partition)
    inner = read_chains(partition_files[1])
    if sorted(inner) != list(range(scan_outputs(partition, partition_ports))):
        fail(f"chains {sorted(inner)} do not match the scan_out port of {partition}")
    inner_flops = count_scan_flops(partition_body)
    inner_listed = sum(len(members) for members in inner.values())
    if inner_flops != inner_listed:
        fail(f"{inner_flops} scan flops in {partition}, {inner_listed} in its chain list")

    copies = instances_of(partition, body)
    if not copies:
        fail(f"{top} holds no {partition}")
    standing = set()
    for chain, members in listed.items():
        if chain in flops:
            continue
        if len(members) != 1:
            fail(f"chain {chain} mixes a partition with other members")
        _, instance, clock = members[0]
        inner_chain = int(clock.split(":")[1])
        if instance not in copies or inner_chain not in inner:
            fail(f"chain {chain} stands for chain {inner_chain} of {instance}, which {top} does not hold")
        standing.add((instance, inner_chain))
        flops[chain] = [(position, f"{instance}.\\{name} ", f"{instance} {domain}")
                        for position, name, domain in inner[inner_chain]]
    missing = {(copy, chain) for copy in copies for chain in inner} - standing
    if missing:
        fail(f"no chain of {top} runs through {', '.join(f'{copy} chain {chain}' for copy, chain in sorted(missing))}")
elif len(flops) != len(listed):
    fail(f"the chain list of {top} names partitions, but no partition netlist is given")

# Every scan flop of the netlist is on a chain
scan_cells = count_scan_flops(body)
if scan_cells != own:
    fail(f"{scan_cells} scan flops in {top}, {own} in its chain list")

# MACROS
# Macros other than the partition get empty models with outputs tied low. No chain passes through
# them, and a tied output that reached a shift path would show as a failing chain.
defined = set(modules)
masters = set()
for text in [body] + ([partition_body] if partition_files else []):
    masters |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
stubs = []
for master in sorted(masters - defined):
    if re.search(r"_ASAP7_75t_(R|L|SL)$", master):
        continue
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", master + ".lef")
    if not os.path.exists(lef):
        fail(f"{master} is neither a cell nor a macro of the platform")
    pins = {}
    for pin, block in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", open(lef).read(), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        if not direction or direction.group(1) == "INOUT":
            continue
        name, bit = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin).groups()
        msb = pins.get(name, (None, -1))[1]
        pins[name] = (direction.group(1).lower(), None if bit is None else max(msb, int(bit)))
    if not any(direction == "output" for direction, _ in pins.values()):
        fail(f"no output pins read from {lef}")
    declarations = [f"  {direction} {'' if msb is None else f'[{msb}:0] '}{name}" for name, (direction, msb) in sorted(pins.items())]
    stubs += [f"module {master} (", ",\n".join(declarations), ");"]
    stubs += [f"  assign {name} = '0;" for name, (direction, _) in sorted(pins.items()) if direction == "output"]
    stubs += ["endmodule", ""]
open(macro_file, "w").write("\n".join(stubs))

window = 64
cycles = max(len(members) for members in flops.values()) + window
random.seed(1)
lines = ["module scan_tb;", "", "  // SCAN CLOCK, 100 MHz on every clock port",
         "  logic scan_clk = 1'b0;", "  always #5000 scan_clk = !scan_clk;", "",
         "  // PORTS"]
for direction, vector, msb, name in ports:
    width = f"[{msb}:0] " if vector else ""
    if direction == "output":
        lines.append(f"  logic {width}{name};")
    elif name.endswith("_clk"):
        lines.append(f"  wire {name} = scan_clk;")
    else:
        value = "'1" if name in ("test_mode", "scan_en") or name.endswith("_rst_n") else "'0"
        lines.append(f"  logic {width}{name} = {value};")
lines += ["", f"  {top} dut (.*);", "", "  // PATTERNS", "  int failures;", "  int chain_failures[int];"]
for chain in sorted(flops):
    bits = "".join(random.choice("01") for _ in range(cycles))
    lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits[::-1]};")

# Flop p of a chain holds the bit that entered p + 1 edges ago, inverted p + 1 times
lines += ["", "  task automatic compare(int chain, string what, logic value, bit expected);",
          "    if (value !== expected) begin",
          "      failures++;",
          "      chain_failures[chain]++;",
          "      if (failures <= 20) $display(\"scan_sim: %s is %b, expected %b\", what, value, expected);",
          "    end",
          "  endtask"]
for chain, members in sorted(flops.items()):
    length = len(members)
    lines += ["", f"  // CHAIN {chain}, {length} FLOPS ON {members[0][2].upper()}",
              f"  task automatic check_chain_{chain}(int strobe);"]
    lines.append(f"    if (strobe == {length - 1} && scan_out[{chain}] !== 1'bx) begin")
    lines.append("      failures++;")
    lines.append(f"      chain_failures[{chain}]++;")
    lines.append(f"      $display(\"scan_sim: chain {chain} scan_out is %b after {length - 1} shifts, before the first bit can arrive\", scan_out[{chain}]);")
    lines.append("    end")
    lines.append(f"    if (strobe >= {length} && strobe < {length + window}) begin")
    lines.append(f"      compare({chain}, $sformatf(\"chain {chain} scan_out after %0d shifts\", strobe), scan_out[{chain}], PATTERN_{chain}[strobe - {length}] ^ 1'b{length % 2});")
    lines.append("    end")
    lines.append(f"    if (strobe >= {length + window - 16} && strobe < {length + window}) begin")
    for position, path, _ in members:
        lines.append(f"      compare({chain}, \"chain {chain} position {position}\", dut.{path}.QN, PATTERN_{chain}[strobe - {position + 1}] ^ 1'b{(position + 1) % 2});")
    lines.append("    end")
    lines.append("  endtask")

# Inputs change 5 ns before each rising edge and outputs are strobed 1 ns before it
lines += ["", "  // SHIFT", "  initial begin", f"    for (int strobe = 0; strobe < {cycles}; strobe++) begin"]
lines += [f"      scan_in[{chain}] = PATTERN_{chain}[strobe];" for chain in sorted(flops)]
lines += ["      #4000;"]
lines += [f"      check_chain_{chain}(strobe);" for chain in sorted(flops)]
lines += ["      #6000;", "    end"]
summary = ", ".join(f"chain {chain} {len(members)}" for chain, members in sorted(flops.items()))
flop_count = sum(len(members) for members in flops.values())
lines += ["    if (failures == 0) begin"]
for chain, members in sorted(flops.items()):
    polarity = "complement" if len(members) % 2 else "true"
    lines.append(f"      $display(\"scan_sim: chain {chain} on {members[0][2]}, {len(members)} flops, out after {len(members)} shifts, {polarity}\");")
lines += [
          f"      $display(\"SCAN_SIM PASS {top}: {flop_count} flops, {summary}\");",
          "    end else begin",
          "      foreach (chain_failures[chain]) $display(\"scan_sim: chain %0d has %0d mismatches\", chain, chain_failures[chain]);",
          "      $error(\"SCAN_SIM FAIL %0d mismatches\", failures);",
          "    end",
          "    $finish;",
          "  end",
          "",
          "endmodule"]
open(target, "w").write("\n".join(lines) + "\n")
PYTHON

# RUN
sources=("${models[@]}" "$netlist")
if [ ${#partition[@]} -gt 0 ]; then
  sources+=("${partition[0]}")
fi
if [ -s "$work/macros.v" ]; then
  sources+=("$work/macros.v")
fi
status=0
timeout 1800 poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ps/1ps --top scan_tb \
  "${sources[@]}" "$work/scan_tb.sv" > "$work/sim.log" 2>&1 || status=$?
grep -E "^scan_sim:|SCAN_SIM" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN_SIM PASS" "$work/sim.log"; then
  echo "scan_sim.sh: failed (simulator exit $status), see $work/sim.log" >&2
  exit 1
fi
