# Crossing registers' clocks into their tiles' window (Requirements, R12)
#
# Sourced by cts.tcl once the tiles' clock pins and the band's roots are
# balanced. Flat timing judges each pair of a top register and a tile port
# register that a tile pin joins: their clock arrivals may differ by at most
# 40 ps. A top register that several tiles read must therefore sit inside
# [latest tile port register - 40, earliest + 40]. The tile's port registers
# are clocked at the tile's clock pin plus the latency that the tile's table
# gives for that pin (flow/juliet_cpe/port_latency.tcl).
#
# The clock is adjusted per unit: a register's own clock pin, or, for
# registers behind a clock gate, the gate's clock pin, which moves all its
# registers together. A unit that is early gets a chain of buffers from its
# net; one that is late moves up to the net ahead of its clock buffer. Each
# round is measured again on the placement estimate. Needs from cts.tcl:
# block, add_clock_buffer, core_net and the SDC read with propagated clocks.

set crossing_limit 40.0
# Aim inside the window by this much, for the difference between the
# placement estimate and the routed clock. At 15 ps, on the H-tree's second
# trial, units moved up to their parent nets slowed their neighbours, and the
# rounds diverged to a worst pair of 127 ps.
set crossing_margin 12.0

proc read_port_latency {path} {
  set channel [open $path]
  set table {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$path: unparsed line '$line'"
    }
    lassign $fields pin direction count low high
    dict set table $pin [list $low $high]
  }
  close $channel
  if {[dict size $table] < 100} {
    error "$path: only [dict size $table] pins"
  }
  return $table
}
set port_latency [read_port_latency build/juliet_cpe/tile/cpe_tile_port_latency.tsv]

# Partners: each top register's clock pin (odb) against the tiles' clock pins
# and the latency of the tile pin between them
set partners {}
set sta_clock_pin {}
set role {}
set tile_pins_used 0
foreach tile [get_cells -filter "ref_name == cpe_tile" *] {
  set tile_clock [get_pins -of_objects $tile -filter "name == core_clk"]
  foreach pin [get_pins -of_objects $tile] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $port_latency $name]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -flat -startpoints_only]
    } else {
      set ends [get_fanout -from $pin -flat -endpoints_only]
    }
    incr tile_pins_used
    foreach end $ends {
      set inst [$end instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock] || ![[$db_inst getMaster] isSequential]} continue
      set clock_iterm [$db_inst findITerm CLK]
      if {$clock_iterm eq "NULL"} continue
      dict set sta_clock_pin $clock_iterm [$inst find_pin CLK]
      dict lappend partners $clock_iterm [list $tile_clock {*}[dict get $port_latency $name]]
      dict set role $clock_iterm [get_property $pin direction] 1
    }
  }
}
if {[dict size $partners] == 0} {
  error "no crossing register found from $tile_pins_used tile pins"
}

# The unit whose clock pin moves: the nearest clock gate up the tree, else
# the register itself. Registers of another clock than core_clk are left.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_unit {iterm} {
  global core_net
  set net [$iterm getNet]
  while {1} {
    if {$net eq $core_net} {
      return $iterm
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [[$driver getInst] findITerm CLK]
    }
    if {![regexp {^BUF} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set members {}
set unit_sta {}
foreach iterm [dict keys $partners] {
  set unit [clock_unit $iterm]
  if {$unit eq ""} continue
  dict lappend members $unit $iterm
  if {![dict exists $unit_sta $unit]} {
    set inst [$unit getInst]
    dict set unit_sta $unit [[sta::find_instance [$inst getName]] find_pin CLK]
  }
}
puts [format "crossing balance: %d top registers on %d tile pins, %d units" \
  [dict size $partners] $tile_pins_used [dict size $members]]

# The session's late arrivals at SS carry the SDC's late derate (1.05 on
# every cell and net of the clock paths); they are divided by it, since the
# tile's table holds arrivals without derate, as flat timing takes them.
set crossing_derate 1.05
proc nominal {pin} {
  global crossing_derate
  return [expr {[get_property $pin arrival_max_rise] / $crossing_derate}]
}

# The tiles' clock pins, read once, and the band's units in each round, with
# the clock wires as cts.tcl takes them
estimate_parasitics -placement
set tile_clock_arrival {}
foreach tile [get_cells -filter "ref_name == cpe_tile" *] {
  set pin [get_pins -of_objects $tile -filter "name == core_clk"]
  dict set tile_clock_arrival [get_full_name $pin] [nominal $pin]
}
puts "crossing balance: tiles' clock pins at [format %.1f [tcl::mathfunc::min {*}[dict values $tile_clock_arrival]]]\
  to [format %.1f [tcl::mathfunc::max {*}[dict values $tile_clock_arrival]]] ps (placement estimate, no derate)"

# Allowed change of a unit's clock: the intersection over its registers.
proc unit_range {unit} {
  global members partners sta_clock_pin unit_sta crossing_limit crossing_margin tile_clock_arrival
  set unit_arrival [nominal [dict get $unit_sta $unit]]
  set low -1e9
  set high 1e9
  set worst 0.0
  foreach iterm [dict get $members $unit] {
    set arrival [nominal [dict get $sta_clock_pin $iterm]]
    set earliest 1e9
    set latest -1e9
    foreach partner [dict get $partners $iterm] {
      lassign $partner tile_clock min_latency max_latency
      set base [dict get $tile_clock_arrival [get_full_name $tile_clock]]
      set earliest [expr {min($earliest, $base + $min_latency)}]
      set latest [expr {max($latest, $base + $max_latency)}]
    }
    set low [expr {max($low, $latest - $crossing_limit + $crossing_margin - $arrival)}]
    set high [expr {min($high, $earliest + $crossing_limit - $crossing_margin - $arrival)}]
    set worst [expr {max($worst, abs($latest - $arrival), abs($arrival - $earliest))}]
  }
  return [list $low $high $worst $unit_arrival]
}

# Whether a unit's registers launch into tile inputs, capture tile outputs,
# or both
proc unit_roles {unit} {
  global members role
  set roles {}
  foreach iterm [dict get $members $unit] {
    foreach direction [dict keys [dict get $role $iterm]] {
      dict set roles $direction 1
    }
  }
  return [expr {[dict size $roles] == 1 ? [lindex [dict keys $roles] 0] : "both"}]
}

proc crossing_worst {} {
  global members
  set worst 0.0
  dict for {unit -} $members {
    set worst [expr {max($worst, [lindex [unit_range $unit] 2])}]
  }
  return $worst
}

# Chains of delay buffers
proc chain_from {net depth x y tag} {
  global block crossing_buffers
  for {set i 0} {$i < $depth} {incr i} {
    set next [odb::dbNet_create $block "clock_crossing_net_$crossing_buffers"]
    $next setSigType CLOCK
    add_clock_buffer $block "clock_crossing_$crossing_buffers" BUFx2_ASAP7_75t_L $net $next $x $y
    incr crossing_buffers
    set net $next
  }
  return $net
}

set crossing_buffers 0
set crossing_step 19.0
set moved_up 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set early {}
  set late {}
  set inside 0
  dict for {unit -} $members {
    lassign [unit_range $unit] low high worst
    if {$low <= 0.0 && $high >= 0.0} {
      incr inside
      continue
    }
    # Registers that only launch into the tiles aim at the window's early
    # edge, and those that only capture from them at its late edge, since
    # the derates cost the crossing paths' setup about 5% of each side's
    # unshared clock latency. Others aim at its middle.
    set roles [unit_roles $unit]
    if {$roles eq "input"} {
      set want [expr {min($low + 5.0, ($low + $high) / 2.0)}]
    } elseif {$roles eq "output"} {
      set want [expr {max($high - 5.0, ($low + $high) / 2.0)}]
    } else {
      set want [expr {($low + $high) / 2.0}]
    }
    if {$want > 0} {
      set depth [expr {max(1, int(round($want / $crossing_step)))}]
      dict lappend early [list [$unit getNet] $depth] $unit
    } else {
      lappend late $unit
    }
  }
  puts [format "crossing balance round %d: %d units inside, %d early, %d late, worst pair %.1f ps" \
    $round $inside [dict size $early] [llength $late] [crossing_worst]]
  if {[dict size $early] == 0 && [llength $late] == 0} break

  # Early units: a chain of buffers from their net, shared by the units on
  # one net that want the same depth, placed at their centre
  dict for {key units} $early {
    lassign $key net depth
    set sx 0
    set sy 0
    foreach unit $units {
      set box [$unit getBBox]
      incr sx [$box xMin]
      incr sy [$box yMin]
    }
    set count [llength $units]
    set end [chain_from $net $depth [expr {$sx / $count}] [expr {$sy / $count}] $round]
    foreach unit $units {
      $unit disconnect
      $unit connect $end
    }
  }
  # Late units: up to the net ahead of their clock buffer
  foreach unit $late {
    set driver [clock_driver [$unit getNet]]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    $unit disconnect
    $unit connect $parent
    incr moved_up
  }
  detailed_placement
}
estimate_parasitics -placement
set crossing_final [crossing_worst]
puts [format "crossing balance: %d delay buffers, %d units moved up, worst pair %.1f ps on the estimate" \
  $crossing_buffers $moved_up $crossing_final]
