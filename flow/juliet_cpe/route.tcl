# juliet_cpe detailed route from the global route's guides

source flow/common/stage.tcl
source flow/common/reroute.tcl
set_thread_count 12

read_db build/juliet_cpe/6_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports build/juliet_cpe/reports
file mkdir $reports

# A fixed number of passes, as in the tile, and the nets of any markers left
# routed again
route_and_clear $reports/6_route_drc.rpt 8
check_antennas -report_file $reports/6_drt_antennas.rpt
if {![design_is_routed]} {
  error "juliet_cpe has unrouted nets"
}
report_design_area

save_stage build/juliet_cpe/6_route.odb
