#!/usr/bin/env bash
# Step 1 of the lane equivalence check: one lane against its own shell form, by SAT
#
# usage: scripts/lane_proof.sh release_1_0|release_2_0 [RTL_FILE...]
#
# The lane's RTL defaults to tests/fixtures/release_1_0 for release 1.0 and to
# rtl/cpe_metric.sv for release 2.0. Every clock gate passes the clock, every
# register becomes a wire and the rotated components are limited to [-63, 64].
# LANE_SAT_TIMEOUT sets the limit of each SAT call in seconds (600). Exit 0 when
# proved, 1 on a counterexample, 2 when undecided or unable to run.
set -uo pipefail

cd "$(dirname "$0")/.."

release=${1:-}
shift || true
timeout=${LANE_SAT_TIMEOUT:-600}
out=${LANE_PROOF_DIR:-build/lane_equivalence/$release}

stop() {
  echo "FAIL lane proof $release: $*"
  exit 2
}

case $release in
  release_1_0) default_rtl=(tests/fixtures/release_1_0/cpe_scorer.sv tests/fixtures/release_1_0/cpe_min16.sv) ;;
  release_2_0) default_rtl=(rtl/cpe_metric.sv) ;;
  *) stop "usage: scripts/lane_proof.sh release_1_0|release_2_0 [RTL_FILE...]" ;;
esac
rtl=("$@")
[ ${#rtl[@]} -gt 0 ] || rtl=("${default_rtl[@]}")

command -v yosys > /dev/null || stop "yosys not found"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || stop "$file not found"
done

harness=(tests/lane_equivalence/clock_gate_pass.sv "${rtl[@]}" tests/lane_equivalence/shell_form.sv
  tests/lane_equivalence/lanes.sv)
lane=${release}_lane
form=${release}_shell_form

mkdir -p "$out"
script=$out/proof.ys
log=$out/proof.log

# Collapse, then the miter of the lane against its form
collapse() {
  cat << EOF
proc
chformal -lower
techmap -map tests/lane_equivalence/register_wire.v
select -assert-none t:\$*ff* t:\$*latch*
opt_clean
EOF
}

miter() {
  cat << EOF
read_slang ${harness[*]} --top $lane --top $form $1
$(collapse)
tee -o $out/lanes.stat stat
miter -equiv -flatten $lane $form miter
hierarchy -top miter
opt
tee -o $out/miter.stat stat
$2
log lemma: miter
sat -verify $3 -prove trigger 0 -show-inputs -timeout $timeout miter
EOF
}

# Release 1.0's lemmas, one SAT call each, then the miter that assumes them
lemmas() {
  echo "read_slang ${harness[*]} --top $form"
  collapse
  echo "opt"
  echo "tee -o $out/form.stat stat"
  prove() {
    echo "log lemma: $1"
    echo "sat -verify ${2:-} -prove $1 1 -show-inputs -timeout $timeout $form"
  }
  for j in $(seq 0 15); do prove "metric_below[$j]"; done
  prove metric_lowest "-set metric_below 16'hffff"
  for j in $(seq 0 15); do prove "score_split[$j]"; done
  for k in $(seq 0 79); do prove "distance_below[$k]"; done
  for s in $(seq 0 4); do prove "term_below[$s]"; done
  for j in $(seq 0 15); do
    prove "form_below[$j]" "-set score_split 16'hffff -set distance_below 80'hffffffffffffffffffff -set term_below 5'h1f"
  done
  prove form_lowest "-set form_below 16'hffff"
  echo "design -reset"
}

if [ "$release" = release_1_0 ]; then
  { lemmas; miter "-G ASSUME_LOWEST=1" "select -assert-count 1 t:\$assume" "-set-assumes"; } > "$script"
else
  miter "" "" "" > "$script"
fi
expected=$(grep -c '^sat ' "$script")

start=$SECONDS
yosys -q -l "$log" -s "$script" > /dev/null 2>&1
status=$?
seconds=$((SECONDS - start))

proved=$(grep -c 'SAT proof finished - no model found: SUCCESS!' "$log")
last=$(grep '^lemma: ' "$log" | tail -1 | sed 's/^lemma: //')
cells=$(awk '/cells$/ { print $1; exit }' "$out/miter.stat" 2> /dev/null)
problem=$(grep 'Solving problem with' "$log" | tail -1 | sed 's/.*with //; s/\.\.$//')

echo "lane proof $release: ${rtl[*]}"
echo "lane proof $release: $proved of $expected SAT calls proved in $seconds s"
[ -n "$cells" ] && echo "lane proof $release: miter of $cells cells, last problem $problem"

if [ $status -eq 0 ] && [ "$proved" -eq "$expected" ]; then
  echo "PASS lane proof $release: the lane equals its shell form for every input"
  exit 0
fi
if grep -q 'proof did fail' "$log"; then
  # Inputs of the counterexample, raw components outside [-63, 64] read as 0
  raw=$(awk '$1 ~ /raw$/ { print $3 }' "$log" | tail -1)
  table=$(awk '$1 ~ /penalty$/ { print $NF }' "$log" | tail -1)
  rotated=()
  for c in 0 1 2 3; do
    value=$(((16#${raw:-0} >> (8 * c)) & 255))
    [ $value -ge 128 ] && value=$((value - 256))
    [ $value -ge -63 ] && [ $value -le 64 ] || value=0
    rotated+=("$value")
  done
  penalties=()
  for s in 0 1 2 3 4; do
    [ ${#table} -eq 40 ] && penalties+=("$((2#${table:$((32 - 8 * s)):8}))")
  done
  echo "lane proof $release: counterexample at rotated (${rotated[*]}), penalties (${penalties[*]})"
  echo "FAIL lane proof $release: counterexample to $last"
  exit 1
fi
if grep -q 'time out' "$log"; then
  stop "$last undecided after $timeout s"
fi
grep ERROR "$log" | head -3
stop "yosys stopped (exit $status) at ${last:-the start}, see $log"
