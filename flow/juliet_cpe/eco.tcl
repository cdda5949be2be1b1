# juliet_cpe setup and transition repair by Vt swaps on the finished top

# The routed top misses setup at SS on extracted parasitics, where global
# route's estimate read it met. Clock buffers on the failing crossing paths
# first move their clock edges within the crossing skew limit; then cells on
# the paths still failing, the drivers of tile pins over their transition
# limit, and the drivers of every other pin over its transition or
# capacitance limit, go to SLVT. A Vt flavour keeps the footprint and pins,
# so no wire changes and the extracted parasitics still hold.
#
# It runs twice. ECO_STAGE=eco reads the finishing stage's database and SPEF
# and writes 6_eco.odb, which the closing stage (close.tcl) takes on; that
# stage adds cells and routes every net again. ECO_STAGE=final then reads the
# closing stage's database and SPEF and writes the final database, DEF and
# netlist.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/timed_liberty.tcl

set eco_stage $::env(ECO_STAGE)
if {$eco_stage eq "eco"} {
  set eco_input build/juliet_cpe/6_finish
  set eco_reports build/juliet_cpe/reports/6_eco
} elseif {$eco_stage eq "final"} {
  set eco_input build/juliet_cpe/6_close
  set eco_reports build/juliet_cpe/reports/6_final_eco
} else {
  error "ECO_STAGE is '$eco_stage', not eco or final"
}
file mkdir build/juliet_cpe/reports

read_db $eco_input.odb
read_timed_corner_libraries
read_liberty -corner slow build/juliet_cpe/tile/cpe_tile_slow.lib
read_liberty -corner fast build/juliet_cpe/tile/cpe_tile_fast.lib
read_spef -corner slow $eco_input.spef
read_spef -corner fast $eco_input.spef
set ::clock_tree_built 1
read_sdc constraints/juliet_cpe_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
report_corners "Before the swaps"

proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set coordinates [lmap pin [$mterm getMPins] {
      lmap box [$pin getGeometry] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    set other_coordinates [lmap pin [$other getMPins] {
      lmap box [$pin getGeometry] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    if {$coordinates ne $other_coordinates} {
      return 0
    }
  }
  return 1
}

# Logic and data buffers only: no register, clock gate, clock net or tile
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![regexp {_ASAP7_75t_(L|R)$} [$master getName]]
      || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
      return 0
    }
  }
  return 1
}

set swaps 0
proc swap_to_slvt {inst} {
  global db swaps
  set master [$inst getMaster]
  regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL target_name
  set target [$db findMaster $target_name]
  if {$target eq "NULL" || ![same_footprint $master $target]} {
    error "[$inst getName]: no SLVT flavour of [$master getName] with the same footprint"
  }
  $inst swapMaster $target
  incr swaps
}

# Clock trims: Vt swaps of clock buffers on the failing crossing paths,
# inside the crossing skew limit (Requirements, R12)
#
# Before the Vt swaps of the data paths, a crossing path that fails setup at SS can gain from its
# launching clock coming earlier or its capturing clock later. Buffers on the
# launching branch go one Vt faster (RVT to LVT, LVT to SLVT) and those on
# the capturing branch one Vt slower, but only buffers that serve few sinks:
# at most 128 registers and no tile on the top's side, or the one tile alone
# on a tile's branch. A swap stays only if it raises the worst setup slack at
# SS (or, at equal slack, the total), leaves hold at FF at or above the
# larger of 0 and what it was less 2 ps, and keeps every crossing register
# within 29 ps of its tiles' port registers, or within what it had if more.
# The limit is flat timing's 40 ps less 11: on the fourth pass, this
# session's arrivals with the tile's table put lane 3's registers 10.2 ps
# closer to tile 0's port registers than flat timing did (5.9 ps on the
# top's side, 4.3 ps on the tile's). The flavours keep footprint and pins,
# so no wire changes.

set trim_limit 29.0
set trim_derate 1.05

proc trim_read_latency {path} {
  set channel [open $path]
  set table {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$path: unparsed line '$line'"
    }
    dict set table [lindex $fields 0] [lrange $fields 3 4]
  }
  close $channel
  if {[dict size $table] < 100} {
    error "$path: only [dict size $table] pins"
  }
  return $table
}
set trim_latency [trim_read_latency build/juliet_cpe/tile/cpe_tile_port_latency.tsv]

# Crossing registers' clock pins (sta) and their partners: a tile's clock
# pin with the port registers' latency behind the tile pin between them
set trim_partners {}
set trim_pin {}
foreach tile [get_cells -filter "ref_name == cpe_tile" *] {
  set tile_clock [get_pins -of_objects $tile -filter "name == core_clk"]
  foreach pin [get_pins -of_objects $tile] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $trim_latency $name]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -flat -startpoints_only]
    } else {
      set ends [get_fanout -from $pin -flat -endpoints_only]
    }
    foreach end $ends {
      set inst [$end instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock] || ![$master isSequential]} continue
      set clock_pin [$inst find_pin CLK]
      if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
      set key [get_full_name $clock_pin]
      dict set trim_pin $key $clock_pin
      dict lappend trim_partners $key [list $tile_clock {*}[dict get $trim_latency $name]]
    }
  }
}
if {[dict size $trim_partners] == 0} {
  error "clock trims: no crossing register found"
}

proc trim_nominal {pin} {
  global trim_derate
  return [expr {[get_property $pin arrival_max_rise] / $trim_derate}]
}

# Each crossing register's worst difference to its tiles' port registers,
# from arrivals without derate, as flat timing takes them
proc trim_crossing {} {
  global trim_partners trim_pin
  set result {}
  dict for {name partners} $trim_partners {
    set arrival [trim_nominal [dict get $trim_pin $name]]
    set worst 0.0
    foreach partner $partners {
      lassign $partner tile_clock low high
      set base [trim_nominal $tile_clock]
      set worst [expr {max($worst, abs($base + $high - $arrival), abs($arrival - $base - $low))}]
    }
    dict set result $name $worst
  }
  return $result
}

# Whether a new state keeps every register within the limit, or within
# what it had where it was over the limit already
proc trim_crossing_kept {before after} {
  global trim_limit
  dict for {name worst} $after {
    if {$worst > max($trim_limit, [dict get $before $name]) + 0.05} {
      return 0
    }
  }
  return 1
}

# Sinks below a clock net: registers and tiles' clock pins
proc trim_sinks {net} {
  set registers 0
  set tiles 0
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        incr tiles
      } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
  }
  return [list $registers $tiles]
}

# Clock buffers up the tree from a clock pin (odb), nearest first
proc trim_branch {iterm} {
  set buffers {}
  set net [$iterm getNet]
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

# One Vt faster or slower, or "" where there is none with the same footprint
proc trim_flavour {master direction} {
  global db
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set target [$db findMaster $stem[lindex $order $index]]
  if {$target eq "NULL" || ![same_footprint $master $target]} {
    return ""
  }
  return $target
}

# Candidates of a failing path: {instance target} pairs
proc trim_candidates {end} {
  set path [$end path]
  set capture_pin [sta::sta_to_db_pin [$end pin]]
  set capture_inst [$capture_pin getInst]
  set launch_inst ""
  foreach pin [lrange [$path pins] 1 end] {
    if {[$pin is_top_level_port]} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      set launch_inst $inst
      break
    }
  }
  if {$launch_inst eq ""} {
    return {}
  }
  set candidates {}
  foreach {inst direction} [list $launch_inst faster $capture_inst slower] {
    set clock [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "core_clk" : "CLK"}]]
    if {$clock eq "NULL"} continue
    foreach buffer [trim_branch $clock] {
      lassign [trim_sinks [[$buffer findITerm Y] getNet]] registers tiles
      if {[[$inst getMaster] isBlock]} {
        if {$tiles != 1 || $registers != 0} continue
      } elseif {$tiles != 0 || $registers > 128} {
        continue
      }
      set target [trim_flavour [$buffer getMaster] $direction]
      if {$target ne ""} {
        lappend candidates [list $buffer $target]
      }
    }
  }
  return $candidates
}

proc trim_state {} {
  return [list [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [trim_crossing]]
}

# A swap of a clock buffer re-times everything below it. Incremental updates
# after repeated swaps of clock buffers stopped OpenSTA on an assertion in a
# trial, so every swap is followed by a full update.
proc trim_swap {inst master} {
  $inst swapMaster $master
  sta::delays_invalid
}

proc trim_max {values} {
  return [tcl::mathfunc::max {*}[dict values $values]]
}

set trim_swaps 0
set trim_stuck {}
lassign [trim_state] wns tns hold crossing
puts [format "clock trims: before, setup %.1f ps (TNS %.1f), hold at FF %.1f ps, crossing pairs %.1f ps" \
  $wns $tns $hold [trim_max $crossing]]
set hold_floor [expr {max(0.0, $hold - 2.0)}]
for {set step 0} {$step < 40 && $wns < 0} {incr step} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -slack_max 0]
  set end ""
  foreach candidate_end $ends {
    if {[get_full_name [$candidate_end pin]] ni $trim_stuck} {
      set end $candidate_end
      break
    }
  }
  if {$end eq ""} break
  set end_name [get_full_name [$end pin]]
  set candidates [trim_candidates $end]
  set best ""
  foreach candidate $candidates {
    lassign $candidate inst target
    set master [$inst getMaster]
    trim_swap $inst $target
    lassign [trim_state] new_wns new_tns new_hold new_crossing
    trim_swap $inst $master
    if {$new_hold < $hold_floor || ![trim_crossing_kept $crossing $new_crossing]} continue
    if {$new_wns > $wns + 0.1 || ($new_wns > $wns - 0.1 && $new_tns > $tns + 0.5)} {
      if {$best eq "" || $new_wns > [lindex $best 2] + 0.1
          || ($new_wns > [lindex $best 2] - 0.1 && $new_tns > [lindex $best 3])} {
        set best [list $inst $target $new_wns $new_tns $new_hold $new_crossing]
      }
    }
  }
  if {$best eq ""} {
    lappend trim_stuck $end_name
    continue
  }
  lassign $best inst target wns tns hold crossing
  puts [format "clock trim %d: %s %s -> %s; setup %.1f ps (TNS %.1f), hold %.1f, crossing %.1f" \
    [incr trim_swaps] [$inst getName] [[$inst getMaster] getName] [$target getName] $wns $tns $hold \
    [trim_max $crossing]]
  trim_swap $inst $target
}
puts [format "clock trims: %d swaps; setup %.1f ps, hold at FF %.1f ps, crossing pairs %.1f ps; %d endpoints left as they were" \
  $trim_swaps $wns $hold [trim_max $crossing] [llength $trim_stuck]]

# Crossing trims (Requirements, R12)
# The crossing register that stands farthest from its tiles' port registers
# moves toward them by a Vt swap of a clock buffer on its own branch (at most
# 128 registers and no tile below it): one Vt faster where it is late, one
# slower where it is early. A swap stays only if it lowers the worst
# register's difference by at least 0.5 ps, keeps every other register
# within the limit or what it had, leaves setup at SS no lower than it was
# (or 0), and hold at FF at or above the floor. On the sixth pass the
# argmin's key registers stood 42.1 ps after the tiles' out_wsum registers
# in flat timing, while the clock trims above only guard the crossing.
proc trim_worst {crossing} {
  set worst_name ""
  set worst -1.0
  dict for {name value} $crossing {
    if {$value > $worst} {
      set worst $value
      set worst_name $name
    }
  }
  return [list $worst_name $worst]
}

proc trim_late {name} {
  global trim_partners trim_pin
  set arrival [trim_nominal [dict get $trim_pin $name]]
  set late 0.0
  set early 0.0
  foreach partner [dict get $trim_partners $name] {
    lassign $partner tile_clock low high
    set base [trim_nominal $tile_clock]
    set late [expr {max($late, $arrival - $base - $low)}]
    set early [expr {max($early, $base + $high - $arrival)}]
  }
  return [expr {$late >= $early}]
}

set crossing_swaps 0
set crossing_stuck {}
lassign [trim_state] wns tns hold crossing
puts [format "crossing trims: before, worst register %.1f ps, setup %.1f ps, hold at FF %.1f ps" \
  [trim_max $crossing] $wns $hold]
set wns_floor [expr {min($wns, 0.0)}]
for {set step 0} {$step < 24} {incr step} {
  set remaining {}
  dict for {name value} $crossing {
    if {$name ni $crossing_stuck} {
      dict set remaining $name $value
    }
  }
  lassign [trim_worst $remaining] name worst
  if {$name eq "" || $worst < [trim_max $crossing] - 0.05} break
  set direction [expr {[trim_late $name] ? "faster" : "slower"}]
  set best ""
  foreach buffer [lrange [trim_branch [sta::sta_to_db_pin [dict get $trim_pin $name]]] 0 2] {
    lassign [trim_sinks [[$buffer findITerm Y] getNet]] registers tiles
    if {$tiles != 0 || $registers > 128} continue
    set target [trim_flavour [$buffer getMaster] $direction]
    if {$target eq ""} continue
    set master [$buffer getMaster]
    trim_swap $buffer $target
    lassign [trim_state] new_wns new_tns new_hold new_crossing
    trim_swap $buffer $master
    if {$new_wns < max($wns_floor, $wns) - 0.1 || $new_hold < $hold_floor} continue
    if {[dict get $new_crossing $name] > $worst - 0.5} continue
    set others [dict remove $new_crossing $name]
    if {![trim_crossing_kept [dict remove $crossing $name] $others]} continue
    set new_worst [trim_max $new_crossing]
    if {$best eq "" || $new_worst < [lindex $best 2]} {
      set best [list $buffer $target $new_worst $new_wns $new_tns $new_hold $new_crossing]
    }
  }
  if {$best eq ""} {
    lappend crossing_stuck $name
    continue
  }
  lassign $best buffer target new_worst wns tns hold crossing
  set old_master [[$buffer getMaster] getName]
  trim_swap $buffer $target
  puts [format "crossing trim %d: %s for %s, %s -> %s; worst register %.1f ps, setup %.1f ps, hold %.1f ps" \
    [incr crossing_swaps] [$buffer getName] $name $old_master [$target getName] $new_worst $wns $hold]
}
puts [format "crossing trims: %d swaps; worst register %.1f ps, setup %.1f ps, hold at FF %.1f ps; %d registers left as they were" \
  $crossing_swaps [trim_max $crossing] $wns $hold [llength $crossing_stuck]]

# Failing setup paths, a round at a time
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0]
  set candidates {}
  # A path's pins run from the endpoint back to the launching register or
  # port, then down its clock tree, which stays as it is.
  foreach end $ends {
    set pins [lrange [[$end path] pins] 1 end]
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        break
      }
      if {[swappable $inst]} {
        dict set candidates $inst 1
      }
    }
  }
  puts "round $round: [llength $ends] failing endpoints, [dict size $candidates] cells to swap"
  if {[dict size $candidates] == 0} {
    break
  }
  foreach inst [dict keys $candidates] {
    swap_to_slvt $inst
  }
  report_corners "After round $round"
}

# Drivers of tile pins over the tiles' transition limit
set slew_swaps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= 160.0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [swappable [$driver getInst]]} {
      swap_to_slvt [$driver getInst]
      incr slew_swaps
    }
  }
}
puts "SLVT swaps: $swaps, of which $slew_swaps at tile pins"

# Every other pin over its transition or capacitance limit on the extracted
# route: its net's driver goes to SLVT, which keeps footprint and wires.
# Rounds end when no violator is left or none of their drivers can swap;
# what is left stays in the stage's report for sign-off to judge.
proc electrical_violators {} {
  global eco_reports
  set path ${eco_reports}_electrical_scan.rpt
  report_check_types -max_slew -max_capacitance -violators > $path
  set channel [open $path]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      close $channel
      error "electrical violators: unparsed line: $line"
    }
  }
  close $channel
  return [lsort -unique $pins]
}
set electrical_swaps 0
set electrical_insts {}
for {set round 1} {$round <= 3} {incr round} {
  set violators [electrical_violators]
  set drivers {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[swappable $inst] && ![string match *_SL [[$inst getMaster] getName]]} {
        dict set drivers $inst 1
      }
    }
  }
  puts "electrical round $round: [llength $violators] pins over their limit, [dict size $drivers] drivers to swap"
  if {[dict size $drivers] == 0} {
    break
  }
  foreach inst [dict keys $drivers] {
    swap_to_slvt $inst
    dict set electrical_insts $inst 1
    incr electrical_swaps
  }
  sta::delays_invalid
}
puts "SLVT swaps for electrical limits: $electrical_swaps; pins left over their limit: [llength [electrical_violators]]"

# Hold misses at FF, slowed the other way: logic on the path goes to RVT
# while its setup at SS keeps 10 ps and the worst setup slack of the block
# stays as it was, since a cell can also sit on another endpoint's worst
# path (unguarded, 25 swaps took setup from -9.0 to -35.8 ps). The paths' cells are listed before the
# first swap, because a swap frees the timer's path ends and a later end of
# the same search then crashes it.
set hold_paths {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 0] {
  set insts {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    lappend insts $inst
  }
  lappend hold_paths [list [$end pin] $insts]
}

set hold_swaps 0
set setup_before [sta::worst_slack -corner slow -max]
foreach hold_path $hold_paths {
  lassign $hold_path end_pin insts
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $electrical_insts $inst]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]] || [string match ICG* [$master getName]]} {
      if {[$master isSequential]} {
        break
      }
      continue
    }
    regsub {_ASAP7_75t_(L|SL)$} [$master getName] _ASAP7_75t_R target_name
    set target [$db findMaster $target_name]
    if {$target eq "NULL" || ![same_footprint $master $target]} {
      continue
    }
    $inst swapMaster $target
    if {[get_property $end_pin slack_max] < 10.0 || [sta::worst_slack -corner slow -max] < $setup_before} {
      $inst swapMaster $master
    } else {
      incr hold_swaps
    }
    if {[$master isSequential]} {
      break
    }
  }
}
puts "RVT swaps for hold: $hold_swaps"
report_corners "After the swaps"
report_check_types -max_slew -violators > ${eco_reports}_slew.rpt

if {$eco_stage eq "eco"} {
  save_stage build/juliet_cpe/6_eco.odb
} else {
  save_stage build/juliet_cpe/6_final.odb
  write_def build/juliet_cpe/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/juliet_cpe/6_final.v
}
