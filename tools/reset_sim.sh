#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: tools/reset_sim.sh TOP OUT [RTL_DIR]" >&2
  echo "       tools/reset_sim.sh TOP OUT --netlist NETLIST.v [PARTITION.v]" >&2
  exit 2
}

if [ $# -lt 2 ]; then
  usage
fi
top=$1
out=$2
shift 2
mkdir -p "$out"
rm -f "$out/reset_tb.sv" "$out/sim.log"

# SOURCES
# RTL_DIR stands in for rtl/, so that a changed copy of the RTL can be run. A netlist runs on the
# kit's cell models, and the SRAM macros on the project's models, as the RTL does.
if [ "${1:-}" = --netlist ]; then
  if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    usage
  fi
  source tools/cell_models.sh
  cell_models "$out"
  models+=(tests/cases/models/fakeram*.sv)
  sources=("${@:2}")
  ports_from=netlist
  header=$2
  options=(-nospecify)
else
  if [ $# -gt 1 ]; then
    usage
  fi
  rtl_dir=${1:-rtl}
  models=(tests/cases/models/*.sv)
  sources=()
  for file in $(scripts/design_files.py "designs/$top.json" files); do
    sources+=("$rtl_dir/${file#rtl/}")
  done
  ports_from=rtl
  header=$rtl_dir/$top.sv
  options=()
fi

# HARNESS
python3 - "$ports_from" "$header" "$top" "$out/reset_tb.sv" <<'PYTHON'
import re
import sys

ports_from, source, top, target = sys.argv[1:5]
text = open(source).read()

# The RTL declares its ports in the module header, a netlist in the module body
if ports_from == "rtl":
    header = re.search(r"module\s+" + top + r"\b.*?\((.*?)\);", text, re.S)
    pattern = r"^\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)"
else:
    header = re.search(r"module\s+" + top + r"\s*\(.*?\);(.*?)endmodule", text, re.S)
    pattern = r"^\s*(input|output)\s*(\[(\d+):0\])?\s*(\w+)\s*;"
if not header:
    sys.exit(f"reset_sim.sh: no module {top} in {source}")
ports = re.findall(pattern, header.group(1), re.M)
declared = re.findall(r"^\s*(input|output)\b", header.group(1), re.M)
if not ports or len(ports) != len(declared):
    sys.exit(f"reset_sim.sh: {len(declared)} ports declared in {source}, {len(ports)} read")

clocks = [name for direction, _, _, name in ports if direction == "input" and name.endswith("_clk")]
resets = [name for direction, _, _, name in ports if direction == "input" and name.endswith("_rst_n")]

# The harness sets its own time unit, since the kit's cell models set one for the files after them.
# Receive and transmit clocks get the 1.28 ns period and phases of their own.
lines = ["module reset_tb;", "", "  timeunit 1ps;", "  timeprecision 1ps;", "", "  // CLOCKS"]
for index, clock in enumerate(clocks):
    half = 400 if clock == "core_clk" else 640
    phase = 0 if clock == "core_clk" else 97 + 131 * index
    lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  initial begin #{phase}; forever #{half} {clock} = !{clock}; end")

lines += ["", "  // INPUTS"]
for direction, vector, msb, name in ports:
    if direction != "input" or name in clocks:
        continue
    width = f"[{msb}:0] " if vector else ""
    if name in resets:
        value = "1'b0"
    elif name.endswith("pcs_rx_data"):
        value = "{16{8'h07}}"
    elif name.endswith("pcs_rx_ctrl") or name.endswith("ready"):
        value = "'1"
    else:
        value = "'0"
    lines.append(f"  logic {width}{name} = {value};")

# Data buses are left out, since they may hold x while their valid is 0, and so is a netlist's
# scan_out, which shows the last flop of each chain. Every other output must be known once its
# domain has left reset, 4 edges of its clock after release, or 14 core edges for AXI.
checks = {}
lines += ["", "  // OUTPUTS"]
for direction, vector, msb, name in ports:
    if direction != "output":
        continue
    width = f"[{msb}:0] " if vector else ""
    lines.append(f"  logic {width}{name};")
    if re.search(r"_r?data$", name) and not name.endswith("pcs_tx_data"):
        continue
    if ports_from == "netlist" and name == "scan_out":
        continue
    if "pcs_tx_" in name:
        domain = (name.split("pcs_tx_")[0] + "tx_clk", 4)
    elif "axi_" in name or name == "cfg_phase":
        domain = ("core_clk", 14)
    else:
        domain = ("core_clk", 4)
    checks.setdefault(domain, []).append((name, int(msb) + 1 if vector else 1))

lines += ["", f"  {top} dut (.*);", ""]
lines += [
    "  // CHECKS",
    "  bit released;",
    "  int failures;",
    "  int samples;",
    "  int unknown_samples[string];",
    "  string first_unknown[string];",
    "",
    "  function automatic void unknown(string name, string value);",
    "    failures++;",
    "    if (!unknown_samples.exists(name)) begin",
    "      unknown_samples[name] = 0;",
    "      first_unknown[name] = $sformatf(\"first %s at %0t ps\", value, $time);",
    "    end",
    "    unknown_samples[name]++;",
    "  endfunction",
]
for clock in sorted({clock for clock, _ in checks}):
    lines += ["", f"  int {clock}_edges;",
              f"  always @(posedge {clock}) if (released) {clock}_edges <= {clock}_edges + 1;"]
for (clock, edges), outputs in sorted(checks.items()):
    lines += ["", f"  // {clock.upper()}, FROM EDGE {edges} AFTER RELEASE",
              f"  always @(negedge {clock}) begin",
              f"    if ({clock}_edges >= {edges}) begin"]
    for name, width in outputs:
        lines.append(f"      samples++;")
        lines.append(f"      if ($isunknown({name})) unknown(\"{name}\", $sformatf(\"%b\", {name}));")
    lines += ["    end", "  end"]

count = sum(len(outputs) for outputs in checks.values())
bits = sum(width for outputs in checks.values() for _, width in outputs)
# Every pin is released together, between clock edges, after 64 core cycles of reset. In a netlist
# the cfg_clk divider starts at x and stays so until the configuration reset ends, so the cfg flops
# take no reset before that, where the chip's divider runs from any power-up state. cfg_rst_n is
# then released 32 core cycles (20 line cycles) ahead of the other pins, since a core domain
# released with it would take x from the cfg flops.
early = [reset for reset in resets if ports_from == "netlist" and reset == "cfg_rst_n"]
lines += ["", "  // SEQUENCE", "  initial begin", "    #51_323;"]
if early:
    lines += [f"    {reset} = 1'b1;" for reset in early] + ["    #25_600;"]
lines += [f"    {reset} = 1'b1;" for reset in resets if reset not in early]
lines += [
    "    released = 1'b1;",
    "    repeat (400) @(posedge core_clk);",
    "    @(negedge core_clk);",
    "    if (failures == 0 && samples > 0) begin",
    f"      $display(\"RESET_SIM PASS {top}: {count} control outputs ({bits} bits), %0d samples, none unknown\", samples);",
    "    end else begin",
    "      foreach (unknown_samples[name]) begin",
    "        $display(\"reset_sim: %s unknown in %0d samples, %s\", name, unknown_samples[name], first_unknown[name]);",
    "      end",
    f"      $error(\"RESET_SIM FAIL {top}: %0d of %0d samples unknown\", failures, samples);",
    "    end",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
open(target, "w").write("\n".join(lines) + "\n")
PYTHON

# RUN
status=0
timeout 900 poppy sim --threads 4 --build-threads 4 "${options[@]}" --timescale 1ps/1ps --top reset_tb \
  "${models[@]}" "${sources[@]}" "$out/reset_tb.sv" > "$out/sim.log" 2>&1 || status=$?
grep -E "^reset_sim:|RESET_SIM" "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^RESET_SIM PASS $top:" "$out/sim.log"; then
  echo "reset_sim.sh: $top failed (simulator exit $status), see $out/sim.log" >&2
  exit 1
fi
