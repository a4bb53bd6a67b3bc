#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tests/rx_align_proof/run.sh OUT}
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
models=$(cd "$here/../cases/models" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
export ALIGN_GENERATED=$out/generated
rm -rf "$ALIGN_GENERATED"
mkdir -p "$ALIGN_GENERATED"

# MUTANTS
# Each copy of the RTL differs from the renamed original in exactly the one line given.
base=$ALIGN_GENERATED/renamed.sv
sed 's/^module mms_rx_align (/module mms_rx_align_mutant (/' "$rtl/mms_rx_align.sv" > "$base"
if ! grep -q '^module mms_rx_align_mutant (' "$base"; then
  echo "rx_align_proof: module header of mms_rx_align not found"
  exit 1
fi

mutate() {
  local name=$1 line=$2 from=$3 to=$4
  sed "${line}s/${from}/${to}/" "$base" > "$ALIGN_GENERATED/$name.sv"
  local changed
  changed=$(diff "$base" "$ALIGN_GENERATED/$name.sv" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "rx_align_proof: mutant $name changed $changed lines of mms_rx_align.sv instead of line $line"
    exit 1
  fi
  echo "rx_align_proof: mutant $name, line $line: $(sed -n "${line}p" "$ALIGN_GENERATED/$name.sv" | sed 's/^ *//')"
}

# The surviving mutant, and an SMD-S that no longer ends the squash of a discarded packet
mutate check_inverted 548 '(t_entry\.kind == KIND_CHECK)' '(!(t_entry.kind == KIND_CHECK))'
mutate first_squashes 590 "squash_next    = 1'b0;" "squash_next    = 1'b1;"

# REGISTER LIST
yosys -q -l "$ALIGN_GENERATED/state_list.log" -p "
  read_slang --top mms_rx_align $rtl/mms_pkg.sv $rtl/mms_crc32.sv $rtl/mms_clock_gate.sv \
    $models/ICGx1_ASAP7_75t_R.sv $rtl/mms_exp_buffer.sv $rtl/mms_rx_align.sv
  prep -top mms_rx_align
  flatten
  formalff -declockgate
  memory_map
  opt_clean
  write_json $ALIGN_GENERATED/rx_align.json" || { echo "rx_align_proof: netlist of mms_rx_align failed"; exit 1; }
python3 "$here/state_list.py" "$ALIGN_GENERATED/rx_align.json" mms_rx_align "$ALIGN_GENERATED/rx_align_state.svh" || exit 1

# TASKS
# Both proofs must pass. The surviving mutant must change its own squash_q, and the SMD-S mutant the pins.
expected=(proof:PASS direct:PASS squash_differs:FAIL first_squashes:FAIL)

status=0
for entry in "${expected[@]}"; do
  task=${entry%%:*}
  want=${entry##*:}
  rm -rf "${out:?}/$task"
  start=$SECONDS
  (cd "$here" && timeout 1200 sby -f -d "$out/$task" rx_align_proof.sby "$task") > "$out/$task.log" 2>&1
  got=$(cat "$out/$task/status" 2>/dev/null | awk '{print $1}')
  if [ "$got" = "$want" ]; then
    echo "rx_align_proof $task: $got as expected ($((SECONDS - start)) s)"
  else
    echo "rx_align_proof $task: ${got:-no status} where $want was expected (see $out/$task.log)"
    status=1
  fi
done
exit $status
