# juliet_cpe global route on M2 to M7, repair on its parasitics, antennas

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/timed_liberty.tcl
set_thread_count 8

read_db build/juliet_cpe/5_cts.odb
read_timed_corner_libraries
read_liberty -corner slow build/juliet_cpe/tile/cpe_tile_slow.lib
read_liberty -corner fast build/juliet_cpe/tile/cpe_tile_fast.lib
set ::clock_tree_built 1
read_sdc constraints/juliet_cpe_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source flow/juliet_cpe/scan_hold.tcl
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# Signals on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
set reports build/juliet_cpe/reports
file mkdir $reports

# Long nets
# Extraction puts a straight wire's coupling on its far end, which doubled
# the delay of 160 um runs against the global-route estimate. Long nets are
# cut into runs of at most 70 um so that the difference stays near 20 ps.
# On global-route parasitics this repair had not finished in 25 minutes, so
# it runs on the placement estimate.
estimate_parasitics -placement
repair_design -max_wire_length 70
detailed_placement
check_placement -verbose

# global route
# Resistance-aware layer assignment puts the long distribution nets on M6
# and M7 rather than M3 (at global route, -145 ps became -32 ps on the
# second pass's tree).
pin_access
global_route -congestion_iterations 50 -resistance_aware -verbose \
  -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing
report_corners "Global route"

# repair on global-route parasitics, with the margins of placement
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_design.rpt

# Timing repair keeps the buffers that cut long nets: on the third pass,
# removing them left tile inputs at up to 651 ps of transition after
# extraction, and the repair stage on the detailed route then cost a whole
# second route on the fourth.
# A setup margin of 20 ps, because flat timing of the first H-tree trial's
# global route read distribution paths up to 15 ps worse than the top did
# with the tiles' views.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners "Global route after repair"
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/6_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/6_grt_hold.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/6_grt_antennas.rpt

# Netlist and parasitics of the global route, for an estimate of flat
# timing before the detailed route (make flat-estimate)
estimate_parasitics -global_routing -spef_file build/juliet_cpe/6_1_grt.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/juliet_cpe/6_1_grt.v

save_stage build/juliet_cpe/6_1_grt.odb
