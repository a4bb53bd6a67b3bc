#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 5 ] || [ "$4" != -- ]; then
  echo "usage: tools/bench_netlist.sh TEST OUT PARTITION.v -- RTL_AND_BENCH_FILES" >&2
  exit 2
fi

test_name=$1
out=$2
partition=$(realpath "$3")
shift 4
mkdir -p "$out"
work=$(realpath "$out")
rm -f "$work/sim.log"

# SOURCES
# The partition's RTL is left out, so that each mms_port instance of the top's RTL takes the
# netlist. A file named twice is read once, at its first place.
source tools/cell_models.sh
cell_models "$work"
models+=(tests/cases/models/fakeram*.sv)
sources=()
for file in "$@"; do
  case " ${sources[*]} " in
    *" $file "*) continue ;;
  esac
  if [ "$(basename "$file")" != mms_port.sv ]; then
    sources+=("$file")
  fi
done

# RUN
# RTL registers start at 0. From x, the divider of cfg_clk, which runs through the configuration
# reset, would never leave x, so the cfg flops would never take their reset. The library's flops
# and latches still start at x. The netlist runs without timing.
status=0
start=$(date +%s)
timeout 900 poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ps/1ps \
  --x-initial 0 --top mms_tb "+test=$test_name" "${models[@]}" "${sources[@]}" "$partition" > "$work/sim.log" 2>&1 \
  || status=$?
seconds=$(($(date +%s) - start))
grep -E "^test |cycles$|BENCH" "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
  echo "bench_netlist.sh: $test_name failed after $seconds s (simulator exit $status), see $work/sim.log" >&2
  exit 1
fi
echo "bench_netlist.sh: $test_name passed on $partition in $seconds s"
