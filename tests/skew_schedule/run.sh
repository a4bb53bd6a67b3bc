#!/usr/bin/env bash
# The skew schedule check on a good report pair and on bad ones, each of which must fail.
cd "$(dirname "$0")"/../cases/skew_schedule
judge=../../../scripts/check_skew_schedule.py
passed=0
failed=0

if output=$($judge table.csv mms_top good_WC.csv good_BC.csv); then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the good reports were refused"
  echo "$output"
fi

for slow in bad_*_WC.csv; do
  case=${slow%_WC.csv}
  if output=$($judge table.csv mms_top "$slow" "${case}_BC.csv"); then
    failed=$((failed + 1))
    echo "FAIL $case was passed"
  else
    passed=$((passed + 1))
    echo "refused $case: $(echo "$output" | grep -m1 FAIL)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
