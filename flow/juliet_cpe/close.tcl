# juliet_cpe closing ECO on the finished top: new cells and wires where the
# Vt swaps of eco.tcl cannot reach
#
# Three kinds of miss stood in sign-off of release 2.0's second pass after
# eco.tcl, each from a cause that acts on the routed top as a whole:
#
# - Clock pins far from their drivers. The band's stock tree clustered
#   u_argmin.key[239] on a leaf with two registers 66 um to its west, and the
#   crossing balance (flow/juliet_cpe/crossing_balance.tcl) then moved it up
#   to the net ahead of that leaf, whose driver stands 117 um away; its clock
#   pin's slew read 104 ps at TT against 60. A register whose clock pin's
#   slew at SS is over 50 ps moves to the nearest leaf net of the same clock
#   (the same gate, or none) whose arrival lies within 12 ps of its own.
# - Port registers clocked early against the mean arrival of their clock's
#   registers. The stock tree balances gated branches coarsely, and the
#   derotator's out_phase registers, behind their own gate, came 48.7 ps
#   before the core_clk mean at SS against sign-off's 44.4 ps (5% of the
#   period). A port register more than 36 ps early, by the late arrival less
#   the SDC's derate of 1.05 (which read 49.2 ps where sign-off read 48.7),
#   gets delay buffers ahead of its clock gate's clock pin, or its own where
#   it has no gate, until it is no more than 26 ps early.
# - Hold at FF. The delay line's stages hang on the stock tree's branches in
#   no order, and a capturing stage's branch ran up to 77 ps behind its
#   launching stage's; no hold repair follows the detailed route. Every
#   endpoint under 4 ps of hold slack at FF whose setup slack at SS is at
#   least 40 ps gets a buffer at its pin, and another while it stays under.
#
# Then the fillers go, the new cells are legalised with every other cell
# locked, the touched nets get new guides, the router routes the whole top
# again, and the fill, the database and its SPEF follow as in finish.tcl.
# New nets carry no parasitics until that SPEF, so each step above judges its
# edits with a margin. The final ECO stage (eco.tcl with ECO_STAGE=final)
# repeats the Vt swaps on the new route.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/timed_liberty.tcl
source flow/common/extraction.tcl
source flow/common/reroute.tcl
set_thread_count 12

read_db build/juliet_cpe/6_eco.odb
read_timed_corner_libraries
read_liberty -corner slow build/juliet_cpe/tile/cpe_tile_slow.lib
read_liberty -corner fast build/juliet_cpe/tile/cpe_tile_fast.lib
read_spef -corner slow build/juliet_cpe/6_finish.spef
read_spef -corner fast build/juliet_cpe/6_finish.spef
set ::clock_tree_built 1
read_sdc constraints/juliet_cpe_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
set reports build/juliet_cpe/reports
file mkdir $reports

set block [ord::get_db_block]
set db [ord::get_db]
report_corners "Before the closing ECO"
set setup_before [sta::worst_slack -corner slow -max]

# The timer's pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets whose pins change, by name, for the router
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Port registers by name, found before any edit, since a search of the
# fan-in on an edited netlist stopped OpenSTA. The scan ports are held by
# case analysis in this mode, the clock ports are the clocks, and a search
# from a supply port stops OpenSTA.
set port_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {core_clk fab_clk} || [string match scan* $name] || $direction ni {input output}} continue
  if {$direction eq "input"} {
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  foreach end $ends {
    if {[$end is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$end instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [get_pins -quiet [get_full_name [$end instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set port_names [get_full_name $clock_pin] 1
    }
  }
}
if {[dict size $port_names] < 100} {
  error "only [dict size $port_names] port registers found"
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock pins far from their drivers

set slew_limit 50.0
set slew_reach [ord::microns_to_dbu 25.0]
set slew_window 12.0

# The net at the top of a clock net's chain of buffers: the gate's output or
# the clock port's net. Registers on one such chain receive the same clock.
proc clock_chain_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock chain above [$net getName] longer than 40 buffers"
}

# Leaf nets: a clock buffer's output net that drives registers only
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    } else {
      incr other
    }
  }
  if {$registers > 0 && $other == 0} {
    lappend leaves $net
  }
}

set clock_moves 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $slew_limit} continue
  set arrival [get_property $pin arrival_max_rise]
  set net [$iterm getNet]
  set root [clock_chain_root $net]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    if {$leaf eq $net} continue
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $slew_reach || ($best ne "" && $distance >= [lindex $best 1])} continue
    if {[clock_chain_root $leaf] ne $root} continue
    # The leaf's own registers tell its arrival
    set leaf_arrival ""
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal]} {
        set leaf_arrival [get_property [sta_pin $load] arrival_max_rise]
        break
      }
    }
    if {$leaf_arrival eq "" || abs($leaf_arrival - $arrival) > $slew_window} continue
    set best [list $leaf $distance $leaf_arrival]
  }
  if {$best eq ""} {
    puts [format "clock pin %s: slew %.1f ps at SS, no leaf net of its clock within reach" \
      [get_full_name $pin] [get_property $pin slew_max]]
    continue
  }
  lassign $best leaf distance leaf_arrival
  puts [format "clock pin %s: slew %.1f ps at SS, arrival %.1f ps; from %s to %s, %.1f um away, arrival %.1f ps" \
    [get_full_name $pin] [get_property $pin slew_max] $arrival [$net getName] [$leaf getName] \
    [ord::dbu_to_microns $distance] $leaf_arrival]
  touch $net
  touch $leaf
  foreach held [list $net $leaf] {
    dict set held_nets $held [$held isDoNotTouch]
    $held setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $leaf
  foreach held [list $net $leaf] {
    $held setDoNotTouch [dict get $held_nets $held]
  }
  incr clock_moves
}
puts "clock pins moved to a near leaf: $clock_moves"

# ------------------------------------------------------------------------------
# Port registers clocked early

set port_limit 36.0
set port_aim 26.0
set port_derate 1.05
set port_buffer BUFx2_ASAP7_75t_L
set port_buffers 0

proc nominal_arrival {pin} {
  global port_derate
  return [expr {[get_property $pin arrival_max_rise] / $port_derate}]
}

# Registers of each clock, and those on its port paths
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name $clocks]
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set clock [clock_of $pin]
  if {$clock ne ""} {
    dict lappend clock_pins $clock $pin
  }
}
# The clock pin that moves a port register: its gate's, found up the chain
# of buffers, or its own
proc port_unit {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [[$driver getInst] findITerm CLK]
    }
    if {![string match BUF* [$master getName]]} {
      return $iterm
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $iterm
}

proc clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [nominal_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set port_pins {}
foreach name [dict keys $port_names] {
  dict set port_pins $name [get_pins $name]
}

dict for {clock pins} $clock_pins {
  set mean [clock_mean $pins]
  set units {}
  set worst 0.0
  dict for {name pin} $port_pins {
    if {[clock_of $pin] ne $clock} continue
    set early [expr {$mean - [nominal_arrival $pin]}]
    set worst [expr {max($worst, abs($early))}]
    if {$early > $port_limit} {
      dict lappend units [port_unit [sta::sta_to_db_pin $pin]] $pin
    } elseif {-$early > $port_limit} {
      puts [format "port register %s: %.1f ps after the %s mean, left as it is" $name [expr {-$early}] $clock]
    }
  }
  puts [format "%s: mean arrival %.1f ps at SS without derate, port registers within %.1f ps; %d units early" \
    $clock $mean $worst [dict size $units]]
  dict for {unit members} $units {
    set inst [$unit getInst]
    set unit_name [$inst getName]/[[$unit getMTerm] getName]
    for {set count 0} {$count < 4} {incr count} {
      set early [tcl::mathfunc::max {*}[lmap pin $members {expr {$mean - [nominal_arrival $pin]}}]]
      if {$early <= $port_aim} break
      set net [$unit getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      lassign [$inst getLocation] x y
      set name close_clock_$port_buffers
      insert_buffer -buffer_cell $port_buffer -load_pins [list [sta_pin $unit]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      $net setDoNotTouch $held
      # insert_buffer may number the names it is given: the new buffer is
      # the unit's driver now
      set new_net [$unit getNet]
      $new_net setSigType CLOCK
      $new_net setDoNotTouch 1
      touch $net
      touch $new_net
      incr port_buffers
    }
    set early [tcl::mathfunc::max {*}[lmap pin $members {expr {$mean - [nominal_arrival $pin]}}]]
    puts [format "port unit %s (%d registers): %d buffers, now %.1f ps before the mean" \
      $unit_name [llength $members] $count $early]
  }
}
puts "clock buffers ahead of early port registers: $port_buffers"

# ------------------------------------------------------------------------------
# Hold at FF

set hold_target 4.0
set hold_setup_floor 40.0
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers 0

# The endpoints by name first: an edit frees the timer's path ends.
set hold_ends {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_target] {
  lappend hold_ends [get_full_name [$end pin]]
}
puts "endpoints under $hold_target ps of hold slack at FF: [llength $hold_ends]"

# A pin's worst slack over the corners: setup binds at SS, hold at FF
proc pin_slack {pin side} {
  return [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
}

foreach name $hold_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold endpoint $name: not an instance pin, left"
    continue
  }
  set hold [pin_slack $pin min]
  set setup [pin_slack $pin max]
  if {$setup < $hold_setup_floor} {
    puts [format "hold endpoint %s: hold %.1f ps, setup %.1f ps at SS, too little to delay" $name $hold $setup]
    continue
  }
  set count 0
  while {$hold < $hold_target && $count < 3} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$iterm getNet]
    set buffer close_hold_$hold_buffers
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    touch $net
    touch [$iterm getNet]
    incr hold_buffers
    incr count
    set pin [get_pins $name]
    set hold [pin_slack $pin min]
  }
  set setup [pin_slack $pin max]
  puts [format "hold endpoint %s: %d buffers, hold %.1f ps at FF, setup %.1f ps at SS" $name $count $hold $setup]
}
puts "hold buffers: $hold_buffers"
report_corners "After the edits, new nets without parasitics"

if {[sta::worst_slack -corner slow -max] < $setup_before - 0.05} {
  error [format "the edits lowered the worst setup slack at SS from %.1f to %.1f ps" \
    $setup_before [sta::worst_slack -corner slow -max]]
}

# ------------------------------------------------------------------------------
# Legalise the new cells and route the top again

set fixed {}
foreach inst [$block getInsts] {
  if {[string match close_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router, run on the routed database with only the touched nets' wires
# taken off, reached 892 markers in its first pass and 838 in its second,
# and then stopped (DRT-1231, a pin without an access point on a net that
# no edit had touched), as in the repair stage (fix.tcl). Every signal and
# clock wire is therefore taken off, and the router starts again from the
# global route's guides, with those of the touched nets made new.
global_route -end_incremental -congestion_report_file $reports/6_close_congestion.rpt
dict for {name -} $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "touched net $name is gone"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "touched nets: [dict size $touched]; wires taken off: $unrouted nets"

# Up to 20 passes, as in the route stage
detailed_route -verbose 1 -droute_end_iter 20 -output_drc $reports/6_close_drc.rpt
set markers [marker_count $reports/6_close_drc.rpt]
puts "router markers left: $markers"
if {$markers > 0} {
  error "$markers router markers left"
}
check_antennas -report_file $reports/6_close_antennas.rpt

# ------------------------------------------------------------------------------
# Fill, as in finish.tcl

filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}
report_design_area
check_dead_cells $block "the closing stage's database"

save_stage build/juliet_cpe/6_close.odb

# Extraction drops the router's patches from the database, so it comes after
# the database is written. The final ECO stage (eco.tcl) reads both.
extract_routed build/juliet_cpe/6_close.spef
read_spef -corner slow build/juliet_cpe/6_close.spef
read_spef -corner fast build/juliet_cpe/6_close.spef
report_corners "After the closing route"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/6_close_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/6_close_hold.rpt
