# cpe_tile global route on M2 to M5, repair on its parasitics, antennas

source flow/common/stage.tcl
source flow/common/corners.tcl

read_db build/cpe_tile/5_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/cpe_tile_func.sdc
set_propagated_clock [all_clocks]

# scan_en is left free, as in placement, so that the shift paths get hold repair
# as well. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The scan inputs get shift mode's hold budget of 0 ps here, because the
# chains' first flops are port registers on the port branch, whose clock no
# check of the finishing stage can trim, and with the functional budget
# (then 30 ps) the routed tile missed hold in shift at FF by 3.2 ps.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# Signals on M2 to M5 and the clock on M4 and M5. M1 carries only the rails
# and the cells' own pins, and nothing goes above the M5 supply pins.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
file mkdir build/cpe_tile/reports

# global route
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/cpe_tile/reports/6_congestion.rpt
estimate_parasitics -global_routing
report_corners "Global route"

# repair on global-route parasitics
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/cpe_tile/reports/6_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/cpe_tile/reports/6_congestion_repair_timing.rpt
check_placement -verbose
global_connect

# Port branch on the route's parasitics
# The branch was balanced on the placement's estimate, which spread 19.4 ps
# once routed in release 1.0. Its leaves and gate feeds now take the Vt that
# brings each group's mean nearest the median again. A change of drive would
# move cells and their clock wires: on the first trial the spread went from
# 6.4 ps to 15.9 ps once the swapped leaves were legalised.
source flow/cpe_tile/port_branch.tcl
estimate_parasitics -global_routing
set port_groups [port_branch_groups [ord::get_db_block]]
lassign [port_branch_spread $port_groups] low high count
puts [format "port branch at global route: %d registers %.1f to %.1f ps, spread %.1f ps" \
  $count $low $high [expr {$high - $low}]]
balance_port_branch $port_groups vt_flavours {}

estimate_parasitics -global_routing
report_corners "Global route after repair"
report_clock_skew

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file build/cpe_tile/reports/6_grt_antennas.rpt

# Netlist and parasitics of the global route, for an estimate of flat
# timing before the detailed route (make flat-estimate)
estimate_parasitics -global_routing -spef_file build/cpe_tile/6_1_grt.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/cpe_tile/6_1_grt.v

save_stage build/cpe_tile/6_1_grt.odb
