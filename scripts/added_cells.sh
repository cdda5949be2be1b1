#!/usr/bin/env bash
# Cells that the flow added to juliet_cpe after synthesis, by what they serve:
# added_cells.sh BASE_ODB LATER_ODB
set -u -o pipefail

fail() {
  echo "ADDED_CELLS FAIL: $*"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: $0 BASE_ODB LATER_ODB"
base=$1
later=$2
cd "$(dirname "$0")/.."
command -v openroad > /dev/null || fail "openroad not found"
for file in "$base" "$later"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done

out=build/added_cells
mkdir -p "$out"
names=$out/base.names
rm -f "$names"
BASE_ODB=$base BASE_NAMES=$names openroad -no_init -no_splash -exit scripts/added_cells_names.tcl > "$out/names.log" 2>&1 \
  || fail "no names from $base ($out/names.log)"
[[ -s $names ]] || fail "no names from $base"

BASE_NAMES=$names LATER_ODB=$later openroad -no_init -no_splash -exit scripts/added_cells.tcl > "$out/added_cells.log" 2>&1 \
  || fail "the census of $later stopped ($out/added_cells.log)"
grep -q ' total$' "$out/added_cells.log" || fail "the census of $later has no total ($out/added_cells.log)"
cat "$out/added_cells.log"
echo "ADDED_CELLS DONE: $(wc -l < "$names") instances in $base"
