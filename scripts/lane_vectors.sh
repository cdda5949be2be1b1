#!/usr/bin/env bash
# Step 2 of the lane equivalence check: both lanes' D vectors over every rotated input
#
# usage: scripts/lane_vectors.sh [METRIC_RTL]
#
# Verilator builds tests/lane_equivalence/lane_vectors.sv with release 1.0's lane
# from tests/fixtures/release_1_0 and release 2.0's from METRIC_RTL
# (rtl/cpe_metric.sv), and the model runs all 128^4 vectors in [-63, 64] on
# LANE_THREADS threads (4). Exit 0 when every clipped D vector agrees, 1 on a
# difference, 2 when unable to run.
set -uo pipefail

cd "$(dirname "$0")/.."

metric=${1:-rtl/cpe_metric.sv}
threads=${LANE_THREADS:-4}
out=${LANE_VECTORS_DIR:-build/lane_equivalence/vectors}

stop() {
  echo "FAIL lane vectors: $*"
  exit 2
}

command -v verilator > /dev/null || stop "verilator not found"
[ -f "$metric" ] || stop "$metric not found"

sources=(tests/lane_equivalence/clock_gate_pass.sv tests/fixtures/release_1_0/cpe_scorer.sv "$metric"
  tests/lane_equivalence/shell_form.sv tests/lane_equivalence/lane_vectors.sv tests/lane_equivalence/lane_vectors.cpp)

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
verilator --cc --exe --build -j "$threads" -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_vectors -CFLAGS -O2 -LDFLAGS -pthread --Mdir "$out" -o lane_vectors "${sources[@]}" \
  > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  stop "the Verilator build failed, see $out/build.log"
}
echo "lane vectors: built from $metric in $((SECONDS - start)) s"

start=$SECONDS
"$out/lane_vectors" "$threads" | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "lane vectors: ran in $((SECONDS - start)) s on $threads threads"
case $status in
  0) exit 0 ;;
  1) exit 1 ;;
  *) stop "the model stopped (exit $status)" ;;
esac
