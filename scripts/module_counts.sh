#!/usr/bin/env bash
# Cells and flops by module at synthesis: ORFS with the hierarchy kept, then flat

set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-}
flat=yes
if [[ ${2:-} == --no-flat ]]; then
  flat=no
elif [[ -n ${2:-} ]]; then
  echo "FAIL unknown option $2"
  exit 2
fi
if [[ ! -f flow/$design/config.mk ]]; then
  echo "usage: scripts/module_counts.sh cpe_tile|juliet_cpe [--no-flat]"
  exit 2
fi
blocks=$(sed -n 's/^export SYNTH_BLACKBOXES = //p' "flow/$design/config.mk")

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-2}
export TMPDIR=/tmp

# Same list as the Makefile's synthesis
dont_use=$(sed -n 's/^DONT_USE_CELLS := //p' Makefile)
if [[ -z $dont_use ]]; then
  echo "FAIL no DONT_USE_CELLS in the Makefile"
  exit 1
fi

out=build/module_counts/$design
mkdir -p "$out"
log=$out/module_counts.log

# synthesize RUN [make settings...]
synthesize() {
  local run=$1
  shift
  local work=$PWD/$out/$run
  local base=asap7/$design/base
  echo "synthesis $run: $work"
  make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$PWD/flow/$design/config.mk" \
    WORK_HOME="$work" \
    NUM_CORES="$THREADS" \
    DONT_USE_CELLS="$dont_use" \
    "$@" \
    clean_synth "$work/results/$base/1_2_yosys.v" > "$out/synth_$run.log" 2>&1 \
    || { tail -20 "$out/synth_$run.log"; echo "FAIL $design $run synthesis, see $out/synth_$run.log"; exit 1; }
  report[$run]=$work/reports/$base/synth_stat.txt
  rtlil[$run]=$work/results/$base/1_1_yosys_canonicalize.rtlil
}

declare -A report rtlil
synthesize hierarchical SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
flat_report=""
if [[ $flat == yes ]]; then
  synthesize flat
  flat_report=${report[flat]}
fi

{
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl flow designs design.json constraints || echo ', with changes')"
  tclsh scripts/module_counts.tcl "$design" "${report[hierarchical]}" "${rtlil[hierarchical]}" "$flat_report" "$blocks"
} > "$log" || { cat "$log"; exit 1; }

# The flat count as the Makefile's 1_synth_cells.log gives it, which must agree
if [[ $flat == yes ]]; then
  tclsh flow/common/synth_cells.tcl "$flat_report" "$design" >> "$log" \
    || { cat "$log"; echo "FAIL synth_cells.tcl on $flat_report"; exit 1; }
  makefile_cells=$(sed -n "s/^$design synthesis: \([0-9]*\) cells.*/\1/p" "$log")
  counted_cells=$(sed -n "s/^$design flat: \([0-9]*\) cells.*/\1/p" "$log")
  if [[ -z $makefile_cells || $makefile_cells != "$counted_cells" ]]; then
    cat "$log"
    echo "FAIL flat count ${counted_cells:-missing} against synth_cells.tcl's ${makefile_cells:-missing}"
    exit 1
  fi
fi
cat "$log"
