#!/usr/bin/env bash
cd "$(dirname "$0")"
judge=../../scripts/check_flat_timing.py
passed=0
failed=0

if output=$($judge good.txt); then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL good.txt was refused"
  echo "$output"
fi

# Every bad input must be refused.
for input in bad_*.txt; do
  if output=$($judge "$input"); then
    failed=$((failed + 1))
    echo "FAIL $input was passed"
  else
    passed=$((passed + 1))
    echo "$output" | sed -n 2p | sed "s/^ */refused $input: /"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
