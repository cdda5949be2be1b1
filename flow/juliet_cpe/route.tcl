# juliet_cpe detailed route from the global route's guides

source flow/common/stage.tcl
source flow/common/reroute.tcl
set_thread_count 12

read_db build/juliet_cpe/6_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
set reports build/juliet_cpe/reports
file mkdir $reports

# Passes 0 to 4. The third pass stopped after pass 2 with 666 markers; on
# the fourth, the repair stage's route took 834 markers after pass 2 to 0 in
# passes 3 and 4, 13 minutes at 12 threads, so this stage runs them too.
detailed_route -verbose 1 -droute_end_iter 5 -output_drc $reports/6_route_drc.rpt
puts "router markers left: [marker_count $reports/6_route_drc.rpt]"
check_antennas -report_file $reports/6_drt_antennas.rpt
report_design_area

save_stage build/juliet_cpe/6_route.odb
