#!/usr/bin/env bash
# The gated-branch check on a good report pair and on bad ones, each of which must fail.
cd "$(dirname "$0")"/../cases/gate_branches
judge=../../../scripts/check_gate_branches.py
passed=0
failed=0

if output=$($judge registers.tsv good_WC.csv good_BC.csv --level mms_port); then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the good reports were refused"
  echo "$output"
fi

for slow in bad_*_WC.csv; do
  case=${slow%_WC.csv}
  if output=$($judge registers.tsv "$slow" "${case}_BC.csv" --level mms_port); then
    failed=$((failed + 1))
    echo "FAIL $case was passed"
  else
    passed=$((passed + 1))
    echo "refused $case: $(echo "$output" | grep -m1 FAIL)"
  fi
done

# A register list that names no gate leaves nothing to check.
if output=$($judge /dev/null good_WC.csv good_BC.csv --level mms_port); then
  failed=$((failed + 1))
  echo "FAIL an empty register list was passed"
else
  passed=$((passed + 1))
  echo "refused empty register list: $(echo "$output" | grep -m1 FAIL)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
