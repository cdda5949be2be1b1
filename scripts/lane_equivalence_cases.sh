#!/usr/bin/env bash
# Both steps of the lane equivalence check on deliberately broken lanes
#
# usage: scripts/lane_equivalence_cases.sh
#
# Each case edits one line of a lane into build/lane_equivalence/cases and runs
# one step on it. A case passes only when its step fails with a counterexample
# at the expected place.
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/lane_equivalence/cases
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL lane case $1: $2"
  failures=$((failures + 1))
}

# break SOURCE COPY SED: the copy must differ from its source in exactly one line
break_copy() {
  { echo "// Deliberately broken copy of $1 for the lane equivalence cases"; sed "$3" "$1"; } > "$2"
  [ "$(diff <(sed 1d "$2") "$1" | grep -c '^<')" -eq 1 ]
}

# One distance sum of release 1.0's lane, candidate 5's, one too high
name=release_1_0_distance_sum
copy=$out/cpe_scorer_sum.sv
if break_copy tests/fixtures/release_1_0/cpe_scorer.sv "$copy" \
    "s|candidate_score <= 14'(pair_sum\[0\]\[j % 4\]) + 14'(pair_sum\[1\]\[j / 4\])|& + 14'(j == 5)|"; then
  LANE_PROOF_DIR=$out/$name scripts/lane_proof.sh release_1_0 "$copy" tests/fixtures/release_1_0/cpe_min16.sv \
    > "$out/$name.log" 2>&1
  status=$?
  tail -4 "$out/$name.log"
  if [ $status -eq 1 ] && grep -q 'counterexample to score_split\[5\]$' "$out/$name.log"; then
    echo "PASS lane case $name: step 1 fails at candidate 5's score"
  else
    fail $name "step 1 did not fail at candidate 5's score (exit $status)"
  fi
else
  fail $name "the edit of cpe_scorer did not change exactly one line"
fi

# One distance sum of release 2.0's lane, shell 2's term, one too high
name=release_2_0_distance_sum
copy=$out/cpe_metric_sum.sv
if break_copy rtl/cpe_metric.sv "$copy" "s|14'(392 \* s)|14'(392 * s + (s == 2))|"; then
  LANE_PROOF_DIR=$out/$name scripts/lane_proof.sh release_2_0 "$copy" > "$out/$name.log" 2>&1
  status=$?
  tail -4 "$out/$name.log"
  if [ $status -eq 1 ] && grep -q 'counterexample to miter$' "$out/$name.log"; then
    echo "PASS lane case $name: step 1 fails on the miter"
  else
    fail $name "step 1 did not fail on the miter (exit $status)"
  fi
else
  fail $name "the edit of cpe_metric did not change exactly one line"
fi

# u = m also for m <= 7, so a shell without an outer level takes part
name=release_2_0_inner_u
copy=$out/cpe_metric_inner_u.sv
if break_copy rtl/cpe_metric.sv "$copy" "s|assign outer\[c\] = (magnitude > 7'd7) ? magnitude : 7'd0;|assign outer[c] = magnitude;|"; then
  LANE_VECTORS_DIR=$out/$name scripts/lane_vectors.sh "$copy" > "$out/$name.log" 2>&1
  status=$?
  grep -E '^(different|same|vectors|D vectors|FAIL|PASS)' "$out/$name.log"
  if [ $status -eq 1 ] && grep -q '^different r = (7, 0, 0, 0):' "$out/$name.log" \
      && grep -q '^vectors compared: 268435456 of 268435456$' "$out/$name.log"; then
    echo "PASS lane case $name: step 2 finds r = (7, 0, 0, 0) among the differences"
  else
    fail $name "step 2 did not fail at r = (7, 0, 0, 0) (exit $status)"
  fi
else
  fail $name "the edit of cpe_metric did not change exactly one line"
fi

if [ $failures -gt 0 ]; then
  echo "FAIL lane cases: $failures of 3 broken lanes not caught as expected"
  exit 1
fi
echo "PASS lane cases: 3 of 3 broken lanes caught"
