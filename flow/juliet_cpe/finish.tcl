# juliet_cpe finishing: fill, supplies, the filled database and its SPEF,
# which the ECO stages (eco.tcl, close.tcl) read

source flow/common/stage.tcl
source flow/common/extraction.tcl

read_db build/juliet_cpe/6_fix.odb

# Plain filler only, since decap cells placed after routing can break spacing
# to the wires above them. Each Vt's rows take their own filler.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}
report_design_area
check_dead_cells $block "the final database"

save_stage build/juliet_cpe/6_finish.odb

# Parasitics of the top's own nets
# Extraction drops the router's patches from the database, so it comes after
# the database is written.
extract_routed build/juliet_cpe/6_finish.spef
