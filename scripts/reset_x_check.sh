#!/usr/bin/env bash
# Four-state reset check of juliet_cpe in Icarus
#
# usage: scripts/reset_x_check.sh
#        scripts/reset_x_check.sh --netlist [TILE_NETLIST [TOP_NETLIST]]
#        scripts/reset_x_check.sh NETLIST... CELL_MODEL...
#
# Without arguments the RTL of design.json is simulated with the platform's ICG
# model. With --netlist the routed netlists of the tile and the top (by default
# build/cpe_tile/6_final.v and build/juliet_cpe/6_final.v) are simulated with
# the cell models of scripts/cell_models.sh, which cover the LVT and SLVT
# cells that the platform has no model of. Any other arguments name every
# file to compile in place of the RTL.
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Sources
if [ $# -eq 0 ]; then
  run=rtl
  limits=(300 300)
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
  sources+=("${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
elif [ "$1" = --netlist ]; then
  run=netlist
  limits=(900 3600)
  models=build/cells/asap7_cells.v
  if [ ! -f "$models" ] || [ scripts/cell_models.sh -nt "$models" ]; then
    scripts/cell_models.sh > /dev/null || fail "cell models, run scripts/cell_models.sh"
  fi
  sources=("${2:-build/cpe_tile/6_final.v}" "${3:-build/juliet_cpe/6_final.v}" "$models")
else
  run=netlist
  limits=(900 3600)
  sources=("$@")
fi
[ ${#sources[@]} -gt 1 ] || fail "a netlist needs its cell models"

bench=tests/reset_x/juliet_cpe_reset_x_tb.sv
for file in "$bench" "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

out=build/reset_x/$run
rm -rf "$out"
mkdir -p "$out"

# Compile
# The bench goes first so that its timescale covers the RTL, which has none.
timeout "${limits[0]}" iverilog -g2012 -s juliet_cpe_reset_x_tb -o "$out/reset_x.vvp" \
  "$bench" "${sources[@]}" > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "compile, see $out/compile.log"
}

# Simulate
status=0
timeout "${limits[1]}" vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ "$status" -eq 0 ] || fail "vvp exit $status"
grep -qx 'RESET_X PASS' "$out/sim.log" || fail "no pass line"
