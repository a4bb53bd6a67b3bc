#!/usr/bin/env bash
cd "$(dirname "$0")"/../fixtures/model_timing
judge=../../../scripts/compare_model_timing.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if output=$($judge good); then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL good was refused"
  echo "$output"
fi

# BAD INPUTS
# Each is the good pair with one fault, and each must be refused.
bad() {
  local name=$1
  shift
  cp -r good "$work/$name"
  (cd "$work/$name" && eval "$@")
}
bad missing_run 'rm -r model flat'
bad missing_model_figures 'rm model/figures.txt'
bad missing_flat_table 'rm flat/boundary.tsv'
bad missing_worst_slack "sed -i '/^worst_slack/d' flat/figures.txt"
bad missing_boundary_rows "sed -i '/^boundary_rows/d' model/figures.txt"
bad mode_mismatch "sed -i 's/^mode func/mode shift/' flat/figures.txt"
bad corner_check "sed -i 's/^check setup/check hold/' model/figures.txt flat/figures.txt"
bad row_count "sed -i '\$d' model/boundary.tsv"
bad slack_not_number "sed -i 's/\t73.5\$/\tINF/' flat/boundary.tsv"
bad short_row "sed -i 's/\t68.2\$//' model/boundary.tsv"
bad no_match "sed -i 's/^\(in\|out\)\t/\1\tother_/' flat/boundary.tsv"
bad no_header "sed -i 1d flat/boundary.tsv"
bad unannotated "sed -i 's/^unannotated_drivers 0/unannotated_drivers 3/' model/figures.txt"
bad worst_not_number "sed -i 's/^worst_slack .*/worst_slack none/' model/figures.txt"

for input in "$work"/*; do
  if output=$($judge "$input"); then
    failed=$((failed + 1))
    echo "FAIL $(basename "$input") was passed"
  else
    passed=$((passed + 1))
    echo "$output" | grep FAIL | sed "s/^/refused $(basename "$input"): /"
  fi
done

# Every run of the target must be there: a list with one good and one missing run fails.
if $judge good "$work/absent" > /dev/null; then
  failed=$((failed + 1))
  echo "FAIL a list with an absent run was passed"
else
  passed=$((passed + 1))
  echo "refused a list with an absent run"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
