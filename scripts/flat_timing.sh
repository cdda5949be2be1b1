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

# The port budgets count from the register that sign-off takes, which a
# session with the tile's Liberty view chooses first.
reference=$report_dir/reference_${mode}_$corner
reference_log=$report_dir/reference_${mode}_$corner.log
rm -f "$reference"
REFERENCE_CORNER=$corner REFERENCE_MODE=$mode REFERENCE_NO_SPEF=$no_spef REFERENCE_FILE=$reference \
  timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/reference_register.tcl > "$reference_log" 2>&1
status=$?
if [[ $status -ne 0 || ! -s $reference ]] || ! grep -q "^PASS reference_register $mode $corner" "$reference_log"; then
  grep -E '^(FAIL|Error)' "$reference_log" | head -n 4 | tee "$log"
  echo "FAIL flat_timing $mode $corner: no reference register from the view's session ($reference_log)" | tee -a "$log"
  exit 1
fi

FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_NO_SPEF=$no_spef FLAT_REPORT_DIR=$report_dir FLAT_REFERENCE_FILE=$reference \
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

# The flat session must have counted every clock's budgets from the view
# session's register.
used=$(grep -E '^port budgets of \S+ from \S+ \(the view session' "$log" | awk '{print $4, $6}' | sort -u)
chosen=$(tr -d '{}' < "$reference" | sort -u)
if [[ -z $used || "$used" != "$chosen" ]]; then
  echo "FAIL flat_timing $mode $corner: the budgets count from $(echo $used), not from the view session's $(echo $chosen)" | tee -a "$log"
  exit 1
fi
echo "port budgets from the view session's register: $(echo $chosen)" | tee -a "$log"
exit 0
