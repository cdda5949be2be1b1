# cpe_tile placement: global, scan stitching, repair, detailed

source flow/common/stage.tcl
source flow/common/scan_chains.tcl

open_stage build/cpe_tile/3_scan.odb constraints/cpe_tile_func.sdc
set block [ord::get_db_block]

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# global placement
remove_buffers
global_placement -timing_driven -density 0.66

# in_valid's four registers join the other port registers by the pin edge,
# rather than under their lanes, so that the port branch of the clock tree
# stays short. Their fan-out runs into the lanes on data wires.
set valid_box [[lindex [[$block findBTerm in_valid] getBPins] 0] getBBox]
set valid_x [expr {([$valid_box xMin] + [$valid_box xMax]) / 2}]
set valid_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d)\\?\]\.valid_port} [$inst getName] -> lane]} {
    $inst setLocation [expr {$valid_x + ($lane - 2) * [ord::microns_to_dbu 1.08]}] [ord::microns_to_dbu 2.16]
    lappend valid_registers [$inst getName]
  }
}
if {[llength $valid_registers] != 4} {
  error "found [llength $valid_registers] in_valid registers, expected 4"
}

# Scan chains by location
# Each chain takes half of the flops, split at the median x. It climbs the
# outer half of its side in a serpentine of 5.4 um bands and comes back down
# the inner half, so both ends lie near its pins on the south edge.
lassign [split_by_x [scan_flops $block]] west east
lassign [split_by_x $west] west_outer west_inner
lassign [split_by_x $east] east_inner east_outer
set chains [list \
  [concat [serpentine $west_outer increasing 5.4] [serpentine $west_inner decreasing 5.4]] \
  [concat [serpentine $east_outer increasing 5.4] [serpentine $east_inner decreasing 5.4]]]
foreach chain $chains index {0 1} {
  connect_chain $block $chain "scan_in\[$index\]" "scan_out\[$index\]"
  puts "Scan chain $index: [llength $chain] flops"
}

# Port buffers. buffer_ports leaves out scan_en, which case analysis holds.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[[$block findBTerm scan_en] getNet] getName] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# Repair at the slow corner. Case analysis holds scan_en, and repair_design
# leaves a constant net alone, so the case is lifted while the SE tree is
# buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# supplies of the cells added here
global_connect

# reports
estimate_parasitics -placement
file mkdir build/cpe_tile/reports
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/cpe_tile/reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > build/cpe_tile/reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/cpe_tile/reports/4_place_electrical.rpt

save_stage build/cpe_tile/4_place.odb
