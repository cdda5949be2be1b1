#!/usr/bin/env bash
# Flat timing of juliet_cpe at one corner and mode: flat_timing.sh [--no-spef] SS|TT|FF func|shift
set -u -o pipefail

no_spef=0
if [[ ${1:-} == --no-spef ]]; then
  no_spef=1
  shift
fi
corner=${1:-}
mode=${2:-}
corner=${corner^^}
if [[ $# -ne 2 || ! $corner =~ ^(SS|TT|FF)$ || ! $mode =~ ^(func|shift)$ ]]; then
  echo "usage: $0 [--no-spef] SS|TT|FF func|shift" >&2
  echo "FAIL flat_timing: bad arguments" >&2
  exit 2
fi

# Paths in the environment count from the repository's root
cd "$(dirname "$0")/.."
if ! command -v sta > /dev/null; then
  echo "FAIL flat_timing $mode $corner: sta not found"
  exit 1
fi

report_dir=${FLAT_REPORT_DIR:-build/flat_timing}
mkdir -p "$report_dir"
log=$report_dir/flat_timing_${mode}_$corner.log
limit=${FLAT_TIMEOUT:-3600}

FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_NO_SPEF=$no_spef FLAT_REPORT_DIR=$report_dir \
  timeout "$limit" sta -no_init -no_splash -threads "${FLAT_THREADS:-3}" -exit scripts/flat_timing.tcl 2>&1 | tee "$log"
status=$?

# The session must end in its own verdict: a crash, a time-out or a missing
# line is a failure.
if [[ $status -eq 124 ]]; then
  echo "FAIL flat_timing $mode $corner: no result after $limit s" | tee -a "$log"
  exit 1
fi
if [[ $status -ne 0 ]]; then
  grep -q "^FAIL flat_timing" "$log" || echo "FAIL flat_timing $mode $corner: sta stopped with status $status" | tee -a "$log"
  exit 1
fi
if ! grep -q "^PASS flat_timing $mode $corner" "$log"; then
  echo "FAIL flat_timing $mode $corner: sta gave no verdict" | tee -a "$log"
  exit 1
fi
exit 0
