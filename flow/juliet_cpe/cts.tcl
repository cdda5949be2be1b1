# juliet_cpe tree to the tiles' clock pins, balanced to their insertion
# delay, and repair at SS and FF

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/timed_liberty.tcl
set_thread_count 4

read_db build/juliet_cpe/5_1_cts.odb
read_timed_corner_libraries
read_liberty -corner slow build/juliet_cpe/tile/cpe_tile_slow.lib
read_liberty -corner fast build/juliet_cpe/tile/cpe_tile_fast.lib
read_sdc constraints/juliet_cpe_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The platform estimates clock wires at 51 ohm/um, well above the M5 to M7
# that the trunks run on.
set_wire_rc -clock -layer M5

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

# The band's trees hang from the core_clk port, the tiles' from a root of
# their own beside it. The builder runs once a session, since a second run
# stops in its characterization (CTS-0065).
set core_net [[$block findBTerm core_clk] getNet]
set tile_net [$block findNet core_clk_tiles]
set band_roots [lmap iterm [$core_net getITerms] {$iterm getInst}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}

# Tree to the tiles' clock pins, from a root beside the core_clk pin
proc add_clock_buffer {block name master input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set root_x [expr {[[$block getCoreArea] xMin] + 2000}]
set root_y [[$clock_pin getBBox] yMin]
set tile_root [add_clock_buffer $block clock_tiles_root BUFx12_ASAP7_75t_L $core_net $tile_net \
  $root_x $root_y]
clock_tree_synthesis -clk_nets core_clk_tiles -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

set_placement_padding -global -left 0 -right 0
detailed_placement

# Long clock wires get their repeaters before the balance is measured
estimate_parasitics -placement
repair_design
detailed_placement

# Tiles' clock pins
# The builder's tree reached the twelve pins up to 88 ps apart at SS, which
# the crossings can't absorb. Every pin first gets a buffer of its own, so
# that the tree's nets no longer carry the pins' 7.4 fF and keep their
# delays when the chains grow. Delay buffers then go in front of the early
# pins, one at a time, until every pin is within 15 ps of the latest. A
# buffer adds about 25 ps at SS, so a tighter window overshoots and walks
# the latest pin later with every round.
set ::clock_tree_built 1
read_sdc constraints/juliet_cpe_func.sdc
set_propagated_clock [all_clocks]
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cpe_tile" *] -filter "name == core_clk"]
# The tiles' tree runs long distances, which global route puts on M6 and M7:
# on the fifth pass's trial its pins read within 5 ps of global route's
# estimate with clock wires taken as M6, and up to 46 ps later with M5 (the
# band's tree matched M5). The pins are balanced with M6.
set_wire_rc -clock -layer M6
set pin_buffers 0
while {1} {
  estimate_parasitics -placement
  set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set early [lmap pin $clock_pins arrival $arrivals {
    if {$pin_buffers > 0 && $latest - $arrival <= 15.0} continue
    sta::sta_to_db_pin $pin
  }]
  puts [format "tiles' clock pins %.1f to %.1f ps, %d early" \
    [tcl::mathfunc::min {*}$arrivals] $latest [llength $early]]
  if {[llength $early] == 0 || $pin_buffers >= 60} {
    break
  }
  foreach iterm $early {
    set net [$iterm getNet]
    set feed [odb::dbNet_create $block "clock_tile_delay_net_$pin_buffers"]
    $feed setSigType CLOCK
    $iterm disconnect
    $iterm connect $feed
    set box [$iterm getBBox]
    add_clock_buffer $block "clock_tile_delay_$pin_buffers" BUFx4_ASAP7_75t_L $net $feed \
      [$box xMin] [$box yMin]
    incr pin_buffers
  }
  detailed_placement
}
puts "delay buffers ahead of tiles' clock pins: $pin_buffers"
set_wire_rc -clock -layer M5

# Balance to the tiles' port registers
# A tile's port registers are clocked at its pin's arrival plus the latency
# that the tile's table gives for each pin (flow/juliet_cpe/port_latency.tcl,
# without derate). The top's crossing registers, which drive the tiles'
# inputs or capture their window sums, should see the same mean arrival.
# Delay buffers go ahead of whichever root is early; the crossing balance
# then places each register. The Liberty's clock_tree_path (the mean of all
# the tile's registers, 197.3 ps at SS) read 13 ps below the port registers.
set channel [open build/juliet_cpe/tile/cpe_tile_port_latency.tsv]
set latency_sum 0.0
set latency_count 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\S+\t(input|output)\t\d+\t([0-9.]+)\t([0-9.]+)$} $line -> direction low high]} {
    set latency_sum [expr {$latency_sum + ($low + $high) / 2.0}]
    incr latency_count
  }
}
close $channel
if {$latency_count < 100} {
  error "only $latency_count pins in the tile's latency table"
}
set tile_insertion [expr {$latency_sum / $latency_count}]

# Registers behind buffers and inverters, from a net towards its driver or loads
proc through_buffers {net direction} {
  set found {}
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {$direction eq "back" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend work [[$inst findITerm A] getNet]
        }
      } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend work [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}
set crossing {}
set tile_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cpe_tile" *]] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name [[$iterm getMTerm] getName]
  if {$name eq "core_clk"} {
    lappend tile_pins $pin
    continue
  }
  if {$net eq "NULL" || [string match scan* $name] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [through_buffers $net [expr {[$iterm isInputSignal] ? "back" : "forward"}]] {
    dict set crossing $inst 1
  }
}
set crossing_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[dict exists $crossing [[sta::sta_to_db_pin $pin] getInst]]} {
    lappend crossing_pins $pin
  }
}
puts [format "crossing registers: %d of %d, tiles' port latency %.1f ps (mean of the table)" \
  [llength $crossing_pins] [dict size $crossing] $tile_insertion]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set ::clock_tree_built 1
read_sdc constraints/juliet_cpe_func.sdc
set_propagated_clock [all_clocks]
set delay_buffers 0
set band_heads $band_roots
set tile_heads [list $tile_root]
while {1} {
  # The tiles' pins with clock wires as M6, the band's with M5 (see the
  # tiles' balance above); arrivals without the SDC's late derate of 1.05
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set tile_arrival [expr {[mean_arrival $tile_pins] / 1.05 + $tile_insertion}]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set top_arrival [expr {[mean_arrival $crossing_pins] / 1.05}]
  set offset [expr {$top_arrival - $tile_arrival}]
  puts [format "crossing registers %.1f ps, tiles' port registers %.1f ps" $top_arrival $tile_arrival]
  if {abs($offset) < 15.0 || $delay_buffers >= 40} {
    break
  }

  # One buffer between the port's net and the early side's chain
  set side [expr {$offset > 0 ? "tile_heads" : "band_heads"}]
  set heads {}
  foreach head [set $side] {
    set input [$head findITerm A]
    set net [odb::dbNet_create $block "clock_delay_net_$delay_buffers"]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    lassign [$head getLocation] x y
    lappend heads [add_clock_buffer $block "clock_delay_$delay_buffers" BUFx4_ASAP7_75t_L $core_net $net $x $y]
    incr delay_buffers
  }
  set $side $heads
}
puts "delay buffers ahead of a root: $delay_buffers"
detailed_placement

# Each crossing register into its tiles' window
source flow/juliet_cpe/crossing_balance.tcl

# Repair from here on leaves the clock nets as balanced. They are found from
# the clock ports through buffers, inverters and clock gates.
set work [list $core_net [[$block findBTerm fab_clk] getNet]]
set clock_nets {}
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend work [$output getNet]
      }
    }
  }
}
puts "clock nets held: [dict size $clock_nets]"

# Port budgets now count from the built tree, so the SDC was read again
# above. scan_en is left free, as in placement, so that the shift paths get
# hold repair too.
unset_case_analysis [get_ports scan_en]
source flow/juliet_cpe/scan_hold.tcl
estimate_parasitics -placement
report_corners "Clock tree"
report_clock_skew

# Repair at both corners. The hold margin covers the loss that flat timing
# shows against the tiles' timing views.
repair_design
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
set reports build/juliet_cpe/reports
file mkdir $reports
report_corners "Clock tree after repair"
report_clock_skew
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

save_stage build/juliet_cpe/5_cts.odb
