# juliet_cpe detailed route from the global route's guides

source flow/common/stage.tcl
source flow/common/reroute.tcl
set_thread_count 12

read_db build/juliet_cpe/6_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports build/juliet_cpe/reports
file mkdir $reports

# Three passes only. The first pass alone took about 30 minutes (5,006
# markers at 60%), and the top's first full pass is taken to a GDS however
# many markers remain, which sign-off then counts.
detailed_route -verbose 1 -droute_end_iter 3 -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 1
puts "router markers left: [marker_count $reports/6_route_drc.rpt]"
check_antennas -report_file $reports/6_drt_antennas.rpt
report_design_area

save_stage build/juliet_cpe/6_route.odb
