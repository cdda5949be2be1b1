#!/usr/bin/env bash
# Tile's Liberty views against flat timing, pin by pin: view_vs_flat.sh SS|TT|FF func|shift
set -u -o pipefail

corner=${1:-}
mode=${2:-}
corner=${corner^^}
if [[ $# -ne 2 || ! $corner =~ ^(SS|TT|FF)$ || ! $mode =~ ^(func|shift)$ ]]; then
  echo "usage: $0 SS|TT|FF func|shift" >&2
  echo "FAIL view_vs_flat: bad arguments" >&2
  exit 2
fi
label="$mode $corner"

# Paths in the environment count from the repository's root
cd "$(dirname "$0")/.."
report_dir=${VIEW_REPORT_DIR:-build/view_vs_flat}
mkdir -p "$report_dir"
log=$report_dir/view_vs_flat_${mode}_$corner.log
report=$report_dir/view_vs_flat_${mode}_$corner.rpt
: > "$log"

cannot_run() {
  echo "FAIL view_vs_flat $label: $1" | tee -a "$log"
  exit 2
}

for tool in sta timeout awk; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done

# The tolerance can be tightened from the environment, never relaxed
tolerance=${VIEW_TOLERANCE_PS:-0}
if ! awk -v value="$tolerance" 'BEGIN { exit !(value ~ /^-?[0-9]+(\.[0-9]*)?$/ && value <= 0) }'; then
  cannot_run "VIEW_TOLERANCE_PS = $tolerance would relax the tolerance of 0 ps"
fi

# Both sessions at once, one thread each
limit=${VIEW_TIMEOUT:-3600}
threads=${VIEW_THREADS:-1}
started=$SECONDS
declare -A job status
# The flat session waits for the register that the view's session takes
# for the port budgets (scripts/top_reference.tcl), so a stale one goes.
rm -f "$report_dir/view_${mode}_$corner.reference"
for side in view flat; do
  rm -f "$report_dir/${side}_${mode}_$corner.tsv"
  VIEW_SIDE=$side VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_TABLE=$report_dir/${side}_${mode}_$corner.tsv \
    timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/view_vs_flat.tcl \
    > "$report_dir/${side}_${mode}_$corner.log" 2>&1 &
  job[$side]=$!
done

# The view's session is the short one. When it fails, the flat session is
# stopped rather than left to run for nothing.
wait "${job[view]}"
status[view]=$?
if [[ ${status[view]} -ne 0 ]]; then
  kill "${job[flat]}" 2> /dev/null
fi
wait "${job[flat]}"
status[flat]=$?
elapsed=$((SECONDS - started))

# Each session must end with its whole table: a crash, a time-out or a
# truncated table is a failure to run, never a pass.
for side in view flat; do
  session_log=$report_dir/${side}_${mode}_$corner.log
  table=$report_dir/${side}_${mode}_$corner.tsv
  grep -E '^(FAIL|Error|pins:|juliet_cpe linked|scan_en held)' "$session_log" | head -n 8 | sed "s/^/$side: /" | tee -a "$log"
  if [[ ${status[$side]} -eq 124 ]]; then
    cannot_run "the $side session gave no result after $limit s"
  elif [[ ${status[$side]} -ne 0 ]]; then
    cannot_run "the $side session stopped with status ${status[$side]} ($session_log)"
  elif [[ ! -s $table ]] || ! tail -n 1 "$table" | grep -q '^# end [0-9]'; then
    cannot_run "the $side session wrote no whole table ($table)"
  fi
done

# Both sessions must count the port budgets from the same register, or a
# path from or to a top port compares two budgets and not the view
for side in view flat; do
  grep -E '^port budgets of ' "$report_dir/${side}_${mode}_$corner.log" | sed -E 's/^port budgets of (\S+) from (\S+).*/\1 \2/' \
    | sort -u > "$report_dir/${side}_${mode}_$corner.budgets"
done
if [[ ! -s $report_dir/view_${mode}_$corner.budgets ]]; then
  cannot_run "the view session names no reference register for the port budgets"
elif ! cmp -s "$report_dir/view_${mode}_$corner.budgets" "$report_dir/flat_${mode}_$corner.budgets"; then
  cannot_run "the sessions count the port budgets from different registers: $(tr '\n' ' ' < "$report_dir/view_${mode}_$corner.budgets")against $(tr '\n' ' ' < "$report_dir/flat_${mode}_$corner.budgets")"
fi
sed 's/^/port budgets of /; s/ / from /4' "$report_dir/view_${mode}_$corner.budgets" | tee -a "$log"
grep -E '^port budgets of .* off the mean' "$report_dir/flat_${mode}_$corner.log" | sed 's/^/flat: /' | tee -a "$log"

# Pin by pin comparison
# Optimism is the view's slack less the flat slack. A pin timed flat but not
# through the view counts as optimistic without bound.
awk -F '\t' -v tolerance="$tolerance" -v label="$label" -v elapsed="$elapsed" \
  -v key="view_vs_flat_${mode}_${corner,,}" -v report="$report" -v view_table="$report_dir/view_${mode}_$corner.tsv" '
function number(text) {
  return text ~ /^-?[0-9]+(\.[0-9]+)?$/
}
function broken(text) {
  printf "FAIL view_vs_flat %s: %s\n", label, text
  failed_to_run = 1
  exit 2
}
FNR == 1 {
  side = FILENAME == view_table ? "view" : "flat"
  if ($0 !~ /^# (view|flat) (func|shift) (SS|TT|FF) tiles [0-9]+$/) broken(FILENAME ": no header")
  split($0, header, " ")
  tiles[side] = header[6]
  next
}
/^# end / {
  split($0, footer, " ")
  if (footer[3] != rows[side]) broken(FILENAME ": " rows[side] " rows, " footer[3] " written")
  next
}
{
  if (NF != 4 || $1 == "" || $2 !~ /^(input|output)$/ \
      || !(($3 == "clock" && $4 == "clock") || ((number($3) || $3 == "none") && (number($4) || $4 == "none"))))
    broken(FILENAME ": line " FNR " unparsed: " $0)
  rows[side]++
  if ((side, $1) in setup) broken(FILENAME ": pin " $1 " twice")
  setup[side, $1] = $3
  hold[side, $1] = $4
  direction[$1] = $2
  if (side == "view") order[++pins] = $1
}
function compare(check, view, flat, pin, port) {
  if (view == "clock") return "clock"
  if (flat == "none") return view == "none" ? "untimed" : "view_only"
  if (view == "none") {
    unbounded[check]++
    if (!(check in unbounded_pin)) unbounded_pin[check] = pin
    return "flat_only"
  }
  optimism = view - flat
  if (!(check in worst) || optimism > worst[check]) {
    worst[check] = optimism
    worst_pin[check] = pin
    worst_view[check] = view
    worst_flat[check] = flat
  }
  if (!((check, port) in port_worst) || optimism > port_worst[check, port]) port_worst[check, port] = optimism
  compared[check]++
  if (optimism > tolerance) {
    optimistic[check]++
    flagged = 1
  }
  return sprintf("%+.2f", optimism)
}
END {
  if (failed_to_run) exit 2
  if (!("view" in tiles) || !("flat" in tiles)) broken("a table is missing")
  if (tiles["view"] != tiles["flat"]) broken(tiles["view"] " tile copies with the view, " tiles["flat"] " flat")
  if (rows["view"] != rows["flat"]) broken(rows["view"] " pins with the view, " rows["flat"] " flat")
  for (k = 1; k <= pins; k++) {
    if (!(("flat", order[k]) in setup)) broken("pin " order[k] " is missing from the flat table")
  }

  # Verdicts pin by pin, and the worst of each port over its bits and copies
  compared_pins = 0
  for (k = 1; k <= pins; k++) {
    pin = order[k]
    port = pin
    sub(/^.*\//, "", port)
    sub(/\[[0-9]+\]$/, "", port)
    if (!(port in port_seen)) ports[++port_count] = port
    port_seen[port] = 1
    flagged = 0
    setup_verdict[pin] = compare("setup", setup["view", pin], setup["flat", pin], pin, port)
    hold_verdict[pin] = compare("hold", hold["view", pin], hold["flat", pin], pin, port)
    flag[pin] = flagged || setup_verdict[pin] == "flat_only" || hold_verdict[pin] == "flat_only" ? "OPTIMISTIC" : ""
    if (setup_verdict[pin] ~ /^[-+]/ || hold_verdict[pin] ~ /^[-+]/) compared_pins++
  }
  if (!compared_pins) broken("no pin is timed on both sides")

  printf "View against flat timing of juliet_cpe, %s, %d tile copies, tolerance %s ps\n", label, tiles["view"], tolerance > report
  printf "Slack in ps. Optimism is the view slack less the flat slack.\n\n" > report
  printf "Worst optimism of each port over its bits and copies\n\n%-14s %9s %9s\n", "port", "setup", "hold" > report
  for (k = 1; k <= port_count; k++) {
    port = ports[k]
    printf "%-14s %9s %9s\n", port, (("setup", port) in port_worst) ? sprintf("%+.2f", port_worst["setup", port]) : "-", \
      (("hold", port) in port_worst) ? sprintf("%+.2f", port_worst["hold", port]) : "-" > report
  }
  printf "\nPin by pin\n\n%-34s %-6s %9s %9s %9s %9s %9s %9s\n", "pin", "dir", "setup", "flat", "optimism", \
    "hold", "flat", "optimism" > report
  for (k = 1; k <= pins; k++) {
    pin = order[k]
    printf "%-34s %-6s %9s %9s %9s %9s %9s %9s %s\n", pin, direction[pin], setup["view", pin], setup["flat", pin], \
      setup_verdict[pin], hold["view", pin], hold["flat", pin], hold_verdict[pin], flag[pin] > report
  }
  close(report)

  printf "pins: %d compared of %d on %d tile copies (%d setup and %d hold checks), %d s\n", \
    compared_pins, pins, tiles["view"], compared["setup"], compared["hold"], elapsed
  printf "FIGURE %s_pins %d\n", key, compared_pins
  status = 0
  for (c = 1; c <= 2; c++) {
    check = c == 1 ? "setup" : "hold"
    if (check in worst) {
      printf "FIGURE %s_%s_optimism_ps %.2f\n", key, check, worst[check]
      printf "%s worst optimism %+.2f ps at %s (view %s, flat %s), %d of %d pins over %s ps\n", check, worst[check], \
        worst_pin[check], worst_view[check], worst_flat[check], optimistic[check], compared[check], tolerance
    }
    printf "FIGURE %s_%s_flat_only_pins %d\n", key, check, unbounded[check]
    if (unbounded[check])
      printf "%s timed flat but not with the view at %d pins, first %s\n", check, unbounded[check], unbounded_pin[check]
    if (optimistic[check] || unbounded[check]) status = 1
  }
  printf "report: %s\n", report
  exit status
}' "$report_dir/view_${mode}_$corner.tsv" "$report_dir/flat_${mode}_$corner.tsv" | tee -a "$log"
verdict=$?

if [[ $verdict -eq 2 ]]; then
  exit 2
elif [[ $verdict -ne 0 && $verdict -ne 1 ]]; then
  cannot_run "the comparison stopped with status $verdict"
elif [[ $verdict -eq 1 ]]; then
  echo "FAIL view_vs_flat $label: the tile's view is optimistic against flat timing" | tee -a "$log"
  exit 1
fi
echo "PASS view_vs_flat $label" | tee -a "$log"
exit 0
