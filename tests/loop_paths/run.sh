#!/usr/bin/env bash
# The loop path check on the reports of partition run r13 (make loop-paths) and on edited copies,
# each of which must fail.
cd "$(dirname "$0")"/../fixtures/loop_paths
judge=../../../scripts/check_loop_paths.py
groups=$(cat ../../cases/loop_paths/groups.txt)
passed=0
failed=0

if output=$($judge good_WC.csv good_BC.csv --groups "$groups"); then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the good reports were refused"
  echo "$output"
fi

for slow in bad_*_WC.csv; do
  case=${slow%_WC.csv}
  if output=$($judge "$slow" "${case}_BC.csv" --groups "$groups"); then
    failed=$((failed + 1))
    echo "FAIL $case was passed"
  else
    passed=$((passed + 1))
    echo "refused $case: $(echo "$output" | grep -m1 FAIL)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
