#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

sum=$(
  {
    for file in "${files[@]}"; do
      [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d' ' -f1
)

# The stamp keeps its date while the sum is unchanged, so make follows content and not dates
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
