#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/model}
limit=300
threads=4

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

mkdir -p "$out" || exit 1
status=0
count=0

for model in "$here"/*.m; do
  [ -e "$model" ] || continue
  count=$((count + 1))
  name=$(basename "$model" .m)
  log=$out/$name.log

  if ! rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$model" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker"
    cat "$out/$name.gen.log"
    status=1
    continue
  fi

  # -mcx16 for the checker's 128-bit compare-and-swap
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the checker does not compile"
    cat "$out/$name.cc.log"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  states=$(grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/,.*//')

  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: still running after $limit s, so the model must be cut down"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: exit $rc after $seconds s, see $log"
    grep -E 'Assertion failed|read of undefined|not hit|deadlock|error\(s\) found' "$log" | head -n 20
    status=1
  else
    echo "PASS $name: $states, $seconds s"
  fi
done

if [ "$count" -eq 0 ]; then
  echo "FAIL: no model files in $here"
  exit 1
fi
exit "$status"
