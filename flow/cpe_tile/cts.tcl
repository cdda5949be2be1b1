# cpe_tile clock tree and post-tree repair at SS and FF

source flow/common/stage.tcl

# Slow and fast corners
# The files are named one by one, because SIMPLE_RVT_FF_nldm_211120 is a link
# to the 250407 release and a glob reads that library twice. Its XOR, XNOR and
# HA arcs differ from the SS release (STA-1111 warnings).
proc read_corner_libraries {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner slow $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib.gz
      read_liberty -corner fast $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_${release}.lib.gz
    }
    read_liberty -corner slow $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty -corner fast $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  }
}

read_db build/cpe_tile/4_place.odb
read_corner_libraries
read_sdc constraints/cpe_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform estimates clock wires at 51 ohm/um, well above the M4 and M5
# that the tree is routed on.
set_wire_rc -clock -layer M5

# Clock gates keep the drive chosen in RTL. ICG* is dont-use, so neither the
# tree builder nor repair resizes them, and the check below holds that.
set block [ord::get_db_block]
proc gate_drives {block} {
  set drives {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set drives [$inst getName] $master
    }
  }
  return $drives
}
set gates_before [gate_drives $block]

# Clock tree through the gates
# Dummy loads are left out, because with the fast corner loaded the builder
# finds no physical master for its dummy inverter (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

set_placement_padding -global -left 0 -right 0
detailed_placement

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $title $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Port budgets now count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/cpe_tile_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corners "Clock tree"

# Repair at both corners. The hold margin covers the block's hold loss when
# timed flat with the top.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

if {[gate_drives $block] ne $gates_before} {
  error "a clock gate was resized or removed"
}
puts "Clock gates: [dict size $gates_before], drives unchanged"

global_connect

# reports
estimate_parasitics -placement
file mkdir build/cpe_tile/reports
report_corners "Clock tree after repair"
report_clock_skew
report_clock_min_period
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/cpe_tile/reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > build/cpe_tile/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/cpe_tile/reports/5_cts_electrical.rpt

save_stage build/cpe_tile/5_cts.odb
