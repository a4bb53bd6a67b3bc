#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 6 ]; then
  echo "usage: tools/equiv.sh TOP DEF STAGES OUT [PARAMETER=VALUE..] -- RTL.." >&2
  exit 2
fi

top=$1
def=$2
stages=$3
out=$4
shift 4
parameters=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  parameters+=("-G" "$1")
  shift
done
shift
rtl=("$@")

root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done

# eqcheck refuses links and inputs in its working folder, so it runs in the real
# folder with every input one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# NETLIST OF THE PLACED LAYOUT
DEF=$(realpath "$def") NETLIST=$work/in/placed_scan.v EXTRA_LEFS="" \
  laypnr -no_init -exit -threads 4 "$root/scripts/def_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }

# The scan outputs are not in the RTL's function: a copy of the netlist drops them as ports.
python3 - "$work/in/placed_scan.v" "$work/in/placed.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("equiv.sh: no scan_out output in the placed netlist")
open(target, "w").write(text)
PYTHON

# REFERENCE
(cd "$root" && gatesyn ref --top "$top" "${parameters[@]}" $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out -o "$work/in/reference.v" --findings "$work/in/reference.findings" "${rtl[@]}") \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# JOB
# An x or an undriven net of the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi
# Keys that the synthesis hints ask for, such as the clock gates taken as enables. A comment line of
# hints.lec that is not read here stops the run, so that no demand of the hints is dropped.
hint_keys=()
while IFS= read -r line; do
  case $line in
    "# generated-by: "*) ;;
    "# the job needs "*)
      key=${line#\# the job needs }
      if [[ ! $key =~ ^[a-z_]+:\ [a-z_]+$ ]]; then
        echo "equiv.sh: unread key in $stages/hints.lec: $line" >&2
        exit 1
      fi
      hint_keys+=("$key")
      ;;
    "#"*)
      echo "equiv.sh: unread line in $stages/hints.lec: $line" >&2
      exit 1
      ;;
  esac
done < "$work/in/stages/hints.lec"

resets=$("$root/scripts/design_files.py" "$root/designs/$top.json" resets | sed 's/\([a-z0-9_]*\)/\1: 0/g; s/ \([a-z]\)/, \1/g')
clocks=$("$root/scripts/design_files.py" "$root/designs/$top.json" clocks | tr ' ' ',')
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/placed.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "reset: {$resets}"
  echo "reset_cycles: 8"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  for key in "${hint_keys[@]}"; do
    echo "$key"
  done
  echo "threads: 4"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
