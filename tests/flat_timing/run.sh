#!/usr/bin/env bash
cd "$(dirname "$0")"/../cases/flat_timing
judge=../../../scripts/check_flat_timing.py
passed=0
failed=0

# A shift run is judged against the functional run of its corner, so it goes with good.txt.
partner() {
  if grep -qx "mode shift" "$1"; then echo good.txt; fi
}

for input in good.txt good_shift.txt; do
  if output=$($judge $(partner "$input") "$input"); then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $input was refused"
    echo "$output"
  fi
done

# Every bad input must be refused.
for input in bad_*.txt; do
  if output=$($judge $(partner "$input") "$input"); then
    failed=$((failed + 1))
    echo "FAIL $input was passed"
  else
    passed=$((passed + 1))
    echo "$output" | sed -n '/^FAIL/{n;p;q}' | sed "s/^ */refused $input: /"
  fi
done

# A shift run without its functional run cannot be compared, so it is refused.
if $judge good_shift.txt > /dev/null; then
  failed=$((failed + 1))
  echo "FAIL good_shift.txt alone was passed"
else
  passed=$((passed + 1))
  echo "refused good_shift.txt alone"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
