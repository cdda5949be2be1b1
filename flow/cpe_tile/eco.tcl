# cpe_tile hold repair of the shift paths on the routed tile

# The flow repairs hold with the func constraints, where scan_in carries a
# 30 ps minimum input delay. In shift mode it is 0, and sign-off found the
# first flop of chain 0 short by 2.3 ps at TT and 6.5 ps at FF, where the
# placement estimate read +11 ps. Hold is repaired here with the shift
# constraints and a 30 ps margin, which covers that difference, and only the
# nets of new or resized cells are routed again.

source flow/common/stage.tcl
source flow/common/corners.tcl
set_thread_count 12

read_db build/cpe_tile/6_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/cpe_tile_shift.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
set block [ord::get_db_block]

# Cells in place now stay where they are
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

estimate_parasitics -placement
report_corners "Before the repair"
global_route -start_incremental
repair_timing -hold -hold_margin 30 -skip_buffer_removal

# New and resized cells are legalized around the others
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cells added or resized: [llength $changed]"

# Their nets lose their wires and are routed again, and so do the nets of
# the cells beside them. A first run that rerouted only the new cells' nets
# stopped with DRT-1231 (no access point) on a neighbouring flop's SI pin.
set reach [ord::microns_to_dbu 2.0]
set nets {}
foreach inst $changed {
  set box [$inst getBBox]
  set near [concat [list $inst] [lmap neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
        || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    set neighbour
  }]]
  foreach cell $near {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
}
puts "nets routed again: [dict size $nets]"
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc build/cpe_tile/reports/6_eco_drc.rpt
check_antennas
if {![design_is_routed]} {
  error "cpe_tile has unrouted nets after the repair"
}
global_connect

estimate_parasitics -placement
report_corners "After the repair"
save_stage build/cpe_tile/6_eco.odb
