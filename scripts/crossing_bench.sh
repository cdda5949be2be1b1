#!/usr/bin/env bash
# Clock-domain crossings of juliet_cpe with resets in the middle, in Icarus
#
# usage: scripts/crossing_bench.sh [--rtl-dir DIR | --rev REVISION] [--jobs N] [TEST...]
#
# Without options the RTL of design.json is simulated. --rtl-dir takes the
# files that DIR/design.json lists from DIR, and --rev takes design.json and
# its files from a commit of this repository. TEST names pick some of the runs
# below. Each run prints one PASS or FAIL line, and the last line counts them.
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "CROSSING_BENCH FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rtl_dir=.
revision=
jobs=4
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --rev) revision=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) selected+=("$1"); shift ;;
  esac
done

# Runs: name, plusargs, wall-clock limit in seconds
runs=(
  "item1_both_resets_a|+test=both_resets +widths=3|300"
  "item1_both_resets_b|+test=both_resets +widths=12 +fab_shift_ps=111.1|300"
  "item2_cancelled_apply|+test=cancelled_apply|120"
  "item2_pending_apply|+test=pending_apply|120"
  "item2_pending_apply_2000|+test=pending_apply +core_ps=2000|120"
  "item3_readout_boundary|+test=readout_boundary +episodes=20 +gap_units=16 +seed=3|300"
  "item3_fab_reset_train|+test=fab_reset_train|300"
  "item3_fab_reset_train_16000_2000|+test=fab_reset_train +core_ps=16000|300"
  "item3_readout_lag_888.9_2000|+test=readout_lag +episodes=10 +seed=5|300"
  "item3_readout_lag_888.9_8000|+test=readout_lag +fab_ps=8000 +episodes=6 +seed=7|300"
  "item3_readout_lag_6000_2000|+test=readout_lag +core_ps=6000 +episodes=10 +seed=11|300"
  "item3_readout_lag_6106.7_2000|+test=readout_lag +core_ps=6106.7 +episodes=10 +seed=13|300"
  "item4_random_888.9_7111.2|+test=random_resets +fab_ps=7111.2 +episodes=6 +seed=17|300"
  "item4_random_888.9_3288.9|+test=random_resets +fab_ps=3288.9 +episodes=8 +seed=19|300"
  "item4_random_888.9_2000|+test=random_resets +episodes=10 +seed=23|300"
  "item4_random_2003.7_2000|+test=random_resets +core_ps=2003.7 +episodes=10 +seed=29|300"
  "item4_random_5000_2000|+test=random_resets +core_ps=5000 +episodes=8 +seed=31|300"
  "item4_random_14600_2000|+test=random_resets +core_ps=14600 +episodes=6 +seed=37|300"
  "item4_random_16000_2000|+test=random_resets +core_ps=16000 +episodes=6 +seed=41|300"
  "item4_random_dense_888.9_2000|+test=random_resets +episodes=10 +gap_units=10 +seed=43|300"
  "item4_random_dense_5000_2000|+test=random_resets +core_ps=5000 +episodes=8 +gap_units=10 +seed=47|300"
  "item4_random_dense_16000_2000|+test=random_resets +core_ps=16000 +episodes=8 +gap_units=10 +seed=53|300"
)

# Sources
if [ -n "$revision" ]; then
  out=build/crossing/rev-$revision
  source_dir=$out/src
  command -v git > /dev/null || fail "git not found"
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  git show "$revision:design.json" > "$source_dir/design.json" || fail "no design.json at $revision"
  while read -r file; do
    mkdir -p "$source_dir/$(dirname "$file")"
    git show "$revision:$file" > "$source_dir/$file" || fail "no $file at $revision"
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json")
elif [ "$rtl_dir" != . ]; then
  source_dir=$(cd "$rtl_dir" && pwd)
  out=build/crossing/dir-$(basename "$source_dir")
else
  source_dir=.
  out=build/crossing/rtl
fi
[ -f "$source_dir/design.json" ] || fail "$source_dir/design.json not found"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$source_dir")
sources+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench=tb/juliet_cpe_crossing_tb.sv
for file in "$bench" "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out/figures.txt"

# Compile
# The bench goes first so that its timescale covers the RTL, which has none.
timeout 300 iverilog -g2012 -s juliet_cpe_crossing_tb -o "$out/crossing.vvp" "$bench" "${sources[@]}" \
  > "$out/compile.log" 2>&1 || {
  grep -v 'sorry: constant selects' "$out/compile.log" | tail -20
  fail "compile, see $out/compile.log"
}

# Simulate, at most $jobs runs at a time. CROSSING_LIMIT, in seconds,
# replaces every run's own limit.
run_one() {
  local name=$1 plusargs=$2 limit=${CROSSING_LIMIT:-$3}
  local start status=0
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$limit" vvp -n "$out/crossing.vvp" $plusargs > "$out/$name.log" 2>&1 || status=$?
  echo "$status $(( $(date +%s) - start ))" > "$out/$name.status"
}

names=()
for entry in "${runs[@]}"; do
  IFS='|' read -r name plusargs limit <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$name" "$plusargs" "$limit" &
done
wait
[ ${#names[@]} -gt 0 ] || fail "no run matches ${selected[*]}"
for name in "${selected[@]}"; do
  [[ " ${names[*]} " == *" $name "* ]] || fail "no run named $name"
done

# Results
passed=0
failed=0
for name in "${names[@]}"; do
  log=$out/$name.log
  test=$(grep -m1 -o '^test [a-z_]*' "$log" | cut -d' ' -f2 || true)
  read -r status seconds < "$out/$name.status" || { status=missing; seconds=0; }
  reason=
  if [ "$status" = 124 ]; then
    reason="time-out"
  elif [ "$status" != 0 ]; then
    reason="vvp exit $status"
  elif [ -z "$test" ] || ! grep -qx "CROSSING PASS $test" "$log"; then
    reason="no pass line"
  elif grep -q '^CROSSING ERROR' "$log"; then
    reason="errors with a pass line"
  fi
  { echo "$name"; grep '^FIGURE' "$log" | sed 's/^/  /' || true; } >> "$out/figures.txt"
  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $reason (${seconds} s, $log)"
    grep -E '^(CROSSING ERROR|errors by rule|CROSSING FAIL)' "$log" | head -8 | cut -c1-240 | sed 's/^/  /' || true
  fi
done
echo "crossing-bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
