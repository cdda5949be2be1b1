#!/usr/bin/env bash
# The committed vectors against a fresh run of the generator and the model
#
# usage: scripts/vectors_check.sh [CASES_FOLDER]
#
# The generator writes every run for the tile count of the committed headers
# into build/vectors_check. Each vector file there and in the cases folder
# (tests/cases by default) must have its twin in the other, byte for byte.
# VECTORS_JOBS sets the generator's processes (2).
set -euo pipefail

cd "$(dirname "$0")/.."

cases=${1:-tests/cases}
out=build/vectors_check
jobs=${VECTORS_JOBS:-2}
extensions=(hdr ctl in out ahb alt msg seg)

fail() {
  echo "VECTORS FAIL: $*"
  exit 1
}

command -v python3 > /dev/null || fail "python3 not found"
[ -d "$cases" ] || fail "$cases not found"

# Vector files of a folder, by name
vector_files() {
  for extension in "${extensions[@]}"; do
    find "$1" -maxdepth 1 -type f -name "*.$extension" -printf '%f\n'
  done | sort
}

# One tile count for all committed runs, the word after the magic in each header
mapfile -t counts < <(for header in "$cases"/*.hdr; do
  [ -f "$header" ] && grep -v '^//' "$header" | sed -n 2p
done | sort -u)
[ ${#counts[@]} -eq 1 ] && [[ ${counts[0]} =~ ^[0-9a-fA-F]{8}$ ]] \
  || fail "the headers in $cases give no single tile count (${counts[*]:-none})"
tiles=$((16#${counts[0]}))

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
python3 tests/cases/gen_vectors.py --tiles "$tiles" --jobs "$jobs" --out "$out" > "$out.log" 2>&1 || {
  tail -20 "$out.log"
  fail "the generator stopped, see $out.log"
}
echo "generated the runs for $tiles tiles in $((SECONDS - start)) s"

# Compare both ways
mapfile -t committed < <(vector_files "$cases")
mapfile -t generated < <(vector_files "$out")
[ ${#generated[@]} -gt 0 ] || fail "the generator wrote no vector file"
failures=0
while read -r name; do
  if [ ! -f "$cases/$name" ]; then
    echo "$name: generated, not in $cases"
    failures=$((failures + 1))
  elif [ ! -f "$out/$name" ]; then
    echo "$name: in $cases, not generated"
    failures=$((failures + 1))
  elif ! cmp -s "$cases/$name" "$out/$name"; then
    echo "$name: differs from the generator's, first lines:"
    diff "$cases/$name" "$out/$name" | head -6 || true
    failures=$((failures + 1))
  fi
done < <(printf '%s\n' "${committed[@]}" "${generated[@]}" | sort -u)

total=$(printf '%s\n' "${committed[@]}" "${generated[@]}" | sort -u | wc -l)
if [ "$failures" -eq 0 ]; then
  echo "VECTORS PASS: ${#committed[@]} files equal to the generator's"
else
  echo "VECTORS FAIL: $failures of $total files"
  exit 1
fi
