#!/usr/bin/env bash
# Scan flush through every chain of the cpe_tile and juliet_cpe netlists
#
# usage: scripts/scan_flush.sh [TILE_NETLIST [TOP_NETLIST]]
#
# The tile runs alone (2 chains), then the top with its N copies of the tile
# (2 N + 3 chains, 35 for N = 16). Each level's chain count is the width of
# scan_out in its netlist. Each chain's length is the delay at which its output
# repeats its input in the simulation, inverted once for every flop.
set -euo pipefail

cd "$(dirname "$0")/.."

tile_netlist=${1:-build/cpe_tile/6_final.v}
top_netlist=${2:-build/juliet_cpe/6_final.v}
out=build/scan_flush
bench=tests/scan/scan_flush_tb.sv
models=build/cells/asap7_cells.v

fail() {
  echo "SCAN_FLUSH FAIL: $*"
  exit 1
}

for tool in verilator make g++ timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$tile_netlist" "$top_netlist" "$bench"; do
  [ -f "$file" ] || fail "$file not found"
done

if [ ! -f "$models" ] || [ scripts/cell_models.sh -nt "$models" ]; then
  scripts/cell_models.sh > /dev/null || fail "cell models, run scripts/cell_models.sh"
fi

rm -rf "$out"
mkdir -p "$out"

# Flops of a module in a netlist, scan or not
count_flops() {
  awk -v module="$2" '
    $1 == "module" { inside = ($2 == module || $2 ~ "^" module "\\(") }
    inside && $1 ~ /^(SDF|DFF)/ { flops++ }
    END { print flops + 0 }' "$1"
}

# Width of a module's scan_out port in a netlist
count_chains() {
  awk -v module="$2" '
    $1 == "module" { inside = ($2 == module || $2 ~ "^" module "\\(") }
    inside && $1 == "output" && $NF == "scan_out;" {
      width = 1
      if (split($2, range, /[\[\]:]/) == 4) width = range[2] - range[3] + 1
    }
    END { print width + 0 }' "$1"
}

tile_chains=$(count_chains "$tile_netlist" cpe_tile)
top_chains=$(count_chains "$top_netlist" juliet_cpe)
tiles=$(((top_chains - 3) / 2))
[ "$tile_chains" -eq 2 ] || fail "cpe_tile has $tile_chains scan chains in $tile_netlist, not 2"
[ "$tiles" -ge 1 ] && [ "$top_chains" -eq $((2 * tiles + 3)) ] \
  || fail "juliet_cpe has $top_chains scan chains in $top_netlist, not 2 N + 3"
echo "$tiles tiles, $top_chains chains in the top"

# Build and run one bench
# Verilator schedules the tiles flat, so the top takes about 15 minutes and
# 5 GB to build with twelve, and then shifts in under a second.
simulate() {
  local name=$1 cycles=$2
  shift 2
  mkdir -p "$out/$name"
  timeout 3600 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --top-module scan_flush_tb --Mdir "$out/$name/obj" -o scan_flush_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "$@" > "$out/$name/build.log" 2>&1 || {
    tail -20 "$out/$name/build.log"
    fail "$name build, see $out/$name/build.log"
  }
  local status=0
  timeout 1800 "$out/$name/obj/scan_flush_tb" +cycles="$cycles" > "$out/$name/sim.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "$name simulation exit $status, see $out/$name/sim.log"
  grep -qx 'SCAN_FLUSH_SIM DONE' "$out/$name/sim.log" || fail "$name simulation did not finish"
}

length_of() {
  awk -v chain="$2" '$1 == "chain" && $2 == chain && $6 == 1 { print $4 }' "$out/$1/sim.log"
}

# Checks of one chain against its range
failures=0
check_chain() {
  local label=$1 length=$2 low=$3 high=$4
  if [ -n "$length" ] && [ "$length" -ge "$low" ] && [ "$length" -le "$high" ]; then
    printf '%-28s length %5s  PASS\n' "$label" "$length"
  else
    printf '%-28s length %5s  FAIL (expected %s to %s)\n' "$label" "${length:-none}" "$low" "$high"
    failures=$((failures + 1))
  fi
}

check_total() {
  local label=$1 total=$2 flops=$3
  if [ "$total" -eq "$flops" ]; then
    printf '%-28s %5d of %d flops  PASS\n' "$label" "$total" "$flops"
  else
    printf '%-28s %5d of %d flops  FAIL\n' "$label" "$total" "$flops"
    failures=$((failures + 1))
  fi
}

# Expected lengths
# A chain holds at most 2,000 flops. SCAN_CHAIN_LIMIT can only lower that, to
# see the check fail. The flow splits the tile's flops and the top's core_clk
# flops into two halves, so the two chains of each differ by at most one flop.
limit=${SCAN_CHAIN_LIMIT:-2000}
[ "$limit" -le 2000 ] || fail "SCAN_CHAIN_LIMIT $limit is above the 2,000 flops of a chain"
chain_range=(1 "$limit")

check_halves() {
  local label=$1 first=$2 second=$3
  if [ $((first - second)) -le 1 ] && [ $((second - first)) -le 1 ]; then
    printf '%-28s %5d and %d flops  PASS\n' "$label" "$first" "$second"
  else
    printf '%-28s %5d and %d flops  FAIL (differ by more than one)\n' "$label" "$first" "$second"
    failures=$((failures + 1))
  fi
}
cycles=2600

# Tile alone
start=$SECONDS
simulate tile "$cycles" -DSCAN_TILE -GCHAINS="$tile_chains" "$bench" "$models" "$tile_netlist"
tile_flops=$(count_flops "$tile_netlist" cpe_tile)
tile_total=0
for chain in 0 1; do
  length=$(length_of tile "$chain")
  check_chain "cpe_tile chain $chain" "$length" "${chain_range[@]}"
  tile_total=$((tile_total + ${length:-0}))
  tile_length[chain]=${length:-0}
done
check_halves "cpe_tile halves" "${tile_length[0]}" "${tile_length[1]}"
check_total "cpe_tile chains" "$tile_total" "$tile_flops"
echo "cpe_tile: $((SECONDS - start)) s"

# Top with the tiles
start=$SECONDS
simulate top "$cycles" -GCHAINS="$top_chains" "$bench" "$models" "$tile_netlist" "$top_netlist"
top_flops=$(count_flops "$top_netlist" juliet_cpe)
for tile in $(seq 0 $((tiles - 1))); do
  for chain in 0 1; do
    bit=$((2 * tile + chain))
    length=$(length_of top "$bit")
    expected=${tile_length[chain]}
    check_chain "scan_out[$bit] tile $tile chain $chain" "$length" "$expected" "$expected"
  done
done
top_total=0
core_length=()
for bit in $((2 * tiles)) $((2 * tiles + 1)) $((2 * tiles + 2)); do
  length=$(length_of top "$bit")
  if [ "$bit" -eq $((2 * tiles + 2)) ]; then
    check_chain "scan_out[$bit] fab_clk" "$length" "${chain_range[@]}"
  else
    check_chain "scan_out[$bit] core_clk" "$length" "${chain_range[@]}"
    core_length+=("${length:-0}")
  fi
  top_total=$((top_total + ${length:-0}))
done
check_halves "juliet_cpe core_clk halves" "${core_length[0]}" "${core_length[1]}"
check_total "juliet_cpe own chains" "$top_total" "$top_flops"
echo "juliet_cpe: $((SECONDS - start)) s"

if [ "$failures" -eq 0 ]; then
  echo "SCAN_FLUSH PASS"
else
  echo "SCAN_FLUSH FAIL: $failures checks"
  exit 1
fi
