# cpe_tile detailed route from the global route's guides

source flow/common/stage.tcl

read_db build/cpe_tile/6_1_grt.odb
set_routing_layers -signal M2-M5 -clock M4-M5
file mkdir build/cpe_tile/reports

detailed_route -verbose 1 \
  -output_drc build/cpe_tile/reports/6_route_drc.rpt -drc_report_iter_step 5

# Antenna diodes added here need another detailed route.
if {[repair_antennas]} {
  detailed_route -verbose 1 \
    -output_drc build/cpe_tile/reports/6_route_drc.rpt
}
check_antennas -report_file build/cpe_tile/reports/6_drt_antennas.rpt
if {![design_is_routed]} {
  error "cpe_tile has unrouted nets"
}
report_design_area

save_stage build/cpe_tile/6_route.odb
