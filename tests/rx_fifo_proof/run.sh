#!/usr/bin/env bash
set -uo pipefail

out=${1:?usage: tests/rx_fifo_proof/run.sh OUT}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The proof and its covers must pass, and each broken rule must give a counterexample
expected=(proof:PASS cover:PASS fast_line:FAIL short_reset:FAIL)

status=0
for entry in "${expected[@]}"; do
  task=${entry%%:*}
  want=${entry##*:}
  rm -rf "${out:?}/$task"
  (cd "$here" && timeout 1200 sby -f -d "$out/$task" rx_fifo_proof.sby "$task") > "$out/$task.log" 2>&1
  got=$(cat "$out/$task/status" 2>/dev/null | awk '{print $1}')
  if [ "$got" = "$want" ]; then
    echo "rx_fifo_proof $task: $got as expected"
  else
    echo "rx_fifo_proof $task: ${got:-no status} where $want was expected (see $out/$task.log)"
    status=1
  fi
done
exit $status
