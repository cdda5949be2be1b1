#!/usr/bin/env bash
# Standard-cell power of juliet_cpe at idle, half and full load at TT and SS, and the load ratios
#
# usage: scripts/power_ratios.sh [TOP_NETLIST TILE_NETLIST [TOP_SPEF TILE_SPEF]]
#
# Defaults are the routed views, build/juliet_cpe/6_final.{v,spef} and
# build/cpe_tile/6_final.{v,spef}. SPEF paths of "none" leave out the wires.
# POWER_IDLE_LIMIT and POWER_HALF_LIMIT can tighten the ratios (0.15, 0.60).
# POWER_CLOCKS=ideal is for netlists without a clock tree. POWER_JOBS (2)
# caps the compile jobs and the STA sessions that run at once.
# The tables go to build/power/power_report.txt.
# Exit status: 0 both ratios met, 1 a ratio missed, 2 the check could not run.
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "POWER_RATIOS FAIL: $*"
  kill $(jobs -p) 2> /dev/null || true
  exit 2
}

for tool in verilator python3 sta timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "no ASAP7 libraries under $FLOW_HOME"

top_netlist=${1:-build/juliet_cpe/6_final.v}
tile_netlist=${2:-build/cpe_tile/6_final.v}
top_spef=${3:-build/juliet_cpe/6_final.spef}
tile_spef=${4:-build/cpe_tile/6_final.spef}

# Limits, which may only be tightened
tightened() {
  python3 -c 'import sys; value, bound = float(sys.argv[1]), float(sys.argv[2]); sys.exit(not 0 < value <= bound)' \
    "$1" "$2" 2> /dev/null || fail "limit $1 is not within (0, $2]"
}
idle_limit=${POWER_IDLE_LIMIT:-0.15}
half_limit=${POWER_HALF_LIMIT:-0.60}
tightened "$idle_limit" 0.15
tightened "$half_limit" 0.60
clocks=${POWER_CLOCKS:-propagated}
[ "$clocks" = propagated ] || [ "$clocks" = ideal ] || fail "POWER_CLOCKS is propagated or ideal, not $clocks"

models=build/cells/asap7_cells.v
if [ ! -f "$models" ] || [ scripts/cell_models.sh -nt "$models" ]; then
  scripts/cell_models.sh > /dev/null || fail "cell models, run scripts/cell_models.sh"
fi

bench=(tests/power/trace.vlt tb/juliet_cpe_gate_table.sv tb/juliet_cpe_tb.sv tests/power/juliet_cpe_power_tb.sv)
inputs=("${bench[@]}" "$models" "$top_netlist" "$tile_netlist")
if [ "$top_spef" != none ] || [ "$tile_spef" != none ]; then
  inputs+=("$top_spef" "$tile_spef")
fi
for run in workload half_load idle; do
  inputs+=(tests/cases/$run.ctl)
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Clock periods from the design
read -r core_ns fabric_ns < <(python3 -c '
import json
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
print(clocks["core_clk"], clocks["fab_clk"])') || fail "clock periods in design.json"

parallel=${POWER_JOBS:-2}
[[ $parallel =~ ^[1-9][0-9]*$ ]] || fail "POWER_JOBS is a positive count, not $parallel"
out=build/power
sim=$out/sim
mkdir -p "$sim"

# Gate-level simulation, rebuilt when a source changes
stamp=$(cat "${bench[@]}" "$models" "$top_netlist" "$tile_netlist" | sha256sum | cut -d' ' -f1)
if [ ! -x "$sim/obj/power_sim" ] || [ "$(cat "$sim/stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$sim/obj" "$sim/stamp"
  echo "building the gate-level simulation (log $sim/build.log)"
  start=$SECONDS

  # Netlist nets such as _01234_ are traced only with --trace-underscore. The
  # cold code, whose trace declarations run to 20,000 calls a function, took
  # over 14 minutes a file at -O1, so it is compiled without optimization.
  timeout 7200 verilator --binary --timing --trace-saif --trace-underscore -j "$parallel" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --top-module juliet_cpe_power_tb --Mdir "$sim/obj" -o power_sim \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "${bench[@]}" "$models" "$top_netlist" "$tile_netlist" > "$sim/build.log" 2>&1 \
    || fail "gate-level build failed or timed out, see $sim/build.log"
  echo "$stamp" > "$sim/stamp"
  echo "  built in $((SECONDS - start)) s"
fi

# Activity of each run's steady window
# The runs are the bench's own: idle (in_valid low, random in_data), half_load
# (valid every second cycle in its first part) and workload (valid every cycle).
declare -A modes=([idle]=idle [half_load]=half [workload]=full)
for run in idle half_load workload; do
  mode=${modes[$run]}
  read -r first last groups < <(python3 scripts/power_ratios.py window tests/cases/$run.ctl "$mode") \
    || fail "no steady window in $run"
  start_ns=$(python3 -c "print(round($first * $core_ns, 4))")
  end_ns=$(python3 -c "print(round($last * $core_ns, 4))")
  echo "$run: edges $first to $last ($((last - first)) cycles, $groups groups), $start_ns to $end_ns ns"

  for stop in start end; do
    stop_ns=$start_ns
    [ $stop = end ] && stop_ns=$end_ns
    log=$sim/$run.$stop.log
    timeout 1800 "$sim/obj/power_sim" +test=$run +period_ns=$core_ns \
      +saif=$sim/$run.$stop.saif +stop_ns=$stop_ns > "$log" 2>&1 \
      || fail "simulation of $run failed or timed out, see $log"
    grep -q '^POWER_WINDOW stop' "$log" || fail "$run did not reach $stop_ns ns, see $log"
    if grep -q -E '^error|BENCH FAIL' "$log"; then
      fail "the netlist fails the bench in $run, see $log"
    fi
  done

  timeout 1800 python3 scripts/power_ratios.py saif --start "$sim/$run.start.saif" --end "$sim/$run.end.saif" \
    --netlist "$top_netlist" "$tile_netlist" --top juliet_cpe \
    --sim-scope juliet_cpe_power_tb/bench/dut --scope dut --out "$out/$run.saif" \
    --stats "$out/$run.activity.json" --run "$run" --first "$first" --last "$last" --groups "$groups" \
    > "$out/$run.activity.log" 2>&1 || fail "activity of $run, see $out/$run.activity.log"
  sed 's/^/  /' "$out/$run.activity.log"
  rm -f "$sim/$run.start.saif" "$sim/$run.end.saif"
done

# Power at each corner, one STA session for the three runs
tiles=$(python3 -c '
import sys
words = [line for line in open(sys.argv[1]) if not line.startswith("//")]
print(int(words[1], 16))' tests/cases/workload.hdr) || fail "no NUM_TILES in tests/cases/workload.hdr"
rm -f "$out"/*.power.json "$out"/*.levels.json "$out"/*.cells.json "$out/power_report.txt"
echo "power at TT and SS, $clocks clocks (logs $out/sta_TT.log, $out/sta_SS.log)"
start=$SECONDS
declare -A sessions=()
for corner in TT SS; do
  POWER_CORNER=$corner POWER_TOP_NETLIST=$top_netlist POWER_TILE_NETLIST=$tile_netlist POWER_TILES=$tiles \
    POWER_TOP_SPEF=$top_spef POWER_TILE_SPEF=$tile_spef \
    POWER_CORE_PS=$(python3 -c "print($core_ns * 1000)") POWER_FABRIC_PS=$(python3 -c "print($fabric_ns * 1000)") \
    POWER_CLOCKS=$clocks POWER_SAIF_SCOPE=dut POWER_RUNS="idle half_load workload" POWER_DIR=$out \
    timeout 5400 sta -no_init -no_splash -exit scripts/power_ratios.tcl > "$out/sta_$corner.log" 2>&1 &
  sessions[$corner]=$!
  if [ "$parallel" -lt 2 ]; then
    wait "${sessions[$corner]}" || fail "sta at $corner failed or timed out, see $out/sta_$corner.log"
  fi
done
for corner in TT SS; do
  if [ "$parallel" -ge 2 ]; then
    wait "${sessions[$corner]}" || fail "sta at $corner failed or timed out, see $out/sta_$corner.log"
  fi
  grep -q '^POWER_DONE' "$out/sta_$corner.log" || fail "sta at $corner stopped early, see $out/sta_$corner.log"
done
bare=$(sed -n 's/^Found \([0-9]*\) unannotated drivers.*/\1/p' "$out/sta_TT.log" | head -1)
echo "  ${bare:-all} drivers without parasitics, $((SECONDS - start)) s"

python3 scripts/power_ratios.py report --dir "$out" --idle-limit "$idle_limit" --half-limit "$half_limit" \
  --netlists "$top_netlist" "$tile_netlist" --spef "$top_spef" "$tile_spef" --clocks "$clocks" \
  --out "$out/power_report.txt"
