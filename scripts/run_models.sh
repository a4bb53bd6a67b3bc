#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/run_models.sh OUT MODEL.m.." >&2
  exit 2
fi
out=$1
shift

command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur" >&2; exit 1; }
mkdir -p "$out"

passed=0
failed=0
for model in "$@"; do
  name=$(basename "$model" .m)
  echo "=== $name"
  # A model that runs past five minutes must be cut down, so the time-out fails it.
  if rumur --output "$out/$name.c" "$model" \
    && cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    && timeout 300 "$out/$name" > "$out/$name.log" 2>&1; then
    tail -5 "$out/$name.log"
    passed=$((passed + 1))
  else
    tail -20 "$out/$name.log" 2>/dev/null
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
