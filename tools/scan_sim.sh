#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/scan_sim.sh DEF|NETLIST.v CHAINS OUT" >&2
  exit 2
fi

layout=$1
chains=$2
out=$3
root=$(pwd)
mkdir -p "$out"
work=$(realpath "$out")
rm -f "$work/scan_tb.sv" "$work/sim.log"

# NETLIST OF THE PLACED LAYOUT
# A netlist given directly is taken as it is, so that a changed copy can be run.
if [[ $layout == *.def ]]; then
  netlist=$work/placed.v
  DEF=$(realpath "$layout") NETLIST=$netlist EXTRA_LEFS="" \
    laypnr -no_init -exit -threads 4 "$root/scripts/def_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
else
  netlist=$(realpath "$layout")
fi

# CELL MODELS
# The kit models its RVT cells only. LVT and SLVT cells have the same function, so a copy in
# the build folder renames the modules and leaves out the primitives, which the RVT files define.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*_RVT_*.v)
for vt in L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    copy=$work/$(basename "$model" .v)_$vt.v
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    models+=("$copy")
  done
done

# HARNESS
python3 - "$netlist" "$chains" "$work/scan_tb.sv" <<'PYTHON'
import random
import re
import sys

netlist, chain_file, target = sys.argv[1:4]
text = open(netlist).read()
header = re.search(r"module\s+(\w+)\s*\(", text)
top = header.group(1)
body = text[header.end():text.index("endmodule", header.end())]
ports = re.findall(r"^\s*(input|output)\s*(\[(\d+):0\])?\s*(\w+)\s*;", body, re.M)
if len(ports) != len(re.findall(r"^\s*(input|output)\b", body, re.M)):
    sys.exit(f"scan_sim.sh: cannot read every port of {top}")

# Chain list: chain, position, instance, clock
flops = {}
for line in open(chain_file):
    if line.startswith("#") or not line.strip():
        continue
    words = line.split()
    if len(words) != 4:
        sys.exit(f"scan_sim.sh: cannot read chain line: {line.strip()}")
    flops.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
for chain, members in flops.items():
    members.sort()
    if [position for position, _, _ in members] != list(range(len(members))):
        sys.exit(f"scan_sim.sh: chain {chain} has gaps or repeats in its positions")

# Every scan output has its chain, and every scan flop of the netlist is on one
outputs = [int(msb) + 1 if vector else 1 for direction, vector, msb, name in ports if name == "scan_out"]
if not outputs or sorted(flops) != list(range(outputs[0])):
    sys.exit(f"scan_sim.sh: chains {sorted(flops)} do not match the scan_out port of {top}")
scan_cells = len(re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", body, re.M))
if scan_cells != sum(len(members) for members in flops.values()):
    sys.exit(f"scan_sim.sh: {scan_cells} scan flops in the netlist, {sum(len(members) for members in flops.values())} in the chain list")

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
    for position, instance, _ in members:
        escaped = "\\" + instance + " "
        lines.append(f"      compare({chain}, \"chain {chain} position {position}\", dut.{escaped}.QN, PATTERN_{chain}[strobe - {position + 1}] ^ 1'b{(position + 1) % 2});")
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
status=0
timeout 1800 poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ps/1ps --top scan_tb \
  "${models[@]}" "$netlist" "$work/scan_tb.sv" > "$work/sim.log" 2>&1 || status=$?
grep -E "^scan_sim:|SCAN_SIM" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN_SIM PASS" "$work/sim.log"; then
  echo "scan_sim.sh: failed (simulator exit $status), see $work/sim.log" >&2
  exit 1
fi
