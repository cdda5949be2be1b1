# Holds the placed tile and its flow settings to the floorplan and scan targets (openroad)

set tile [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/cpe_tile"}]
set failures {}
proc check {condition message} {
  global failures
  set passed [uplevel 1 [list expr $condition]]
  if {!$passed} {
    lappend failures $message
  }
  puts "[expr {$passed ? "ok  " : "FAIL"}] $message"
}

# Utilization of the synthesised and scan-swapped logic, before placement
# adds buffers
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $tile/3_scan.odb
set scan_block [[$scan_db getChip] getBlock]
set to_microns [expr {1.0 / [$scan_db getDbuPerMicron]}]
set core [$scan_block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_microns ** 2}]
set logic_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] * $to_microns ** 2}]
  }
}
set utilization [expr {100.0 * $logic_area / $core_area}]
check {abs($utilization - 58.0) <= 2.0} [format "utilization at the floorplan %.1f%% (58 +- 2)" $utilization]

# Outline by the rule of the specification: the smallest side on the 2.16 um
# grid that holds a core of the logic with scan at 58% and 1.08 um of rows'
# margin each way, which gives 73.44 um up to 2,947 um2 and 75.60 um above.
set logic_with_scan 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match TAPCELL* [$master getName]] && ![string match TIE* [$master getName]]} {
    set logic_with_scan [expr {$logic_with_scan + [$master getWidth] * [$master getHeight] * $to_microns ** 2}]
  }
}
set expected_side [expr {2.16 * ceil((sqrt($logic_with_scan / 0.58) + 2.16) / 2.16 - 1e-9)}]

# Placed tile
read_db $tile/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
check {[$die dx] == [$die dy]} [format "square die %.3f x %.3f um" [expr {[$die dx] * $to_microns}] [expr {[$die dy] * $to_microns}]]
check {[$die dx] % 2160 == 0} "die side on the 2.16 um grid that a mirrored copy keeps"
check {abs([$die dx] * $to_microns - $expected_side) < 0.001 && $expected_side < 75.601} \
  [format "die side %.2f um, by the rule %.2f um for %.1f um2 of logic with scan (at most 75.60)" \
    [expr {[$die dx] * $to_microns}] $expected_side $logic_with_scan]

# Signal pins on the south edge only
set off_south {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin] || [$bpin getPlacementStatus] eq "NONE"} {
        lappend off_south [$bterm getName]
      }
    }
  }
}
check {$signal_pins > 0 && [llength $off_south] == 0} "all $signal_pins signal pins on the south edge [lrange $off_south 0 4]"

# Pins eight M5 tracks apart and centred on the edge within two tracks
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pin_xs [lsort -integer $pin_xs]
set uneven 0
foreach left [lrange $pin_xs 0 end-1] right [lrange $pin_xs 1 end] {
  if {$right - $left != 384} {
    incr uneven
  }
}
set west_gap [expr {([lindex $pin_xs 0] - [$die xMin]) * $to_microns}]
set east_gap [expr {([$die xMax] - [lindex $pin_xs end]) * $to_microns}]
check {$uneven == 0 && abs($west_gap - $east_gap) < 0.097} \
  [format "pins 0.384 um apart (%d gaps not), %.3f um from the west corner and %.3f um from the east" $uneven $west_gap $east_gap]

# in_valid's registers by the pin edge, with the other port registers
set far_valid {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[\d\\?\]\.valid_port} [$inst getName]]} {
    set y [expr {[[$inst getBBox] yMin] * $to_microns}]
    if {$y > 4.32} {
      lappend far_valid [format "%s at %.2f um" [$inst getName] $y]
    }
    incr valid_registers
  }
}
check {[info exists valid_registers] && $valid_registers == 4 && [llength $far_valid] == 0} \
  "in_valid's four registers within 4.32 um of the pin edge $far_valid"

# Routing layers M1 to M5: the flow's setting, the pins and the grid
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M5] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
check {$max_layer > 0 && $max_layer <= $top_level} "signal routing set to end at M5 (level $max_layer)"
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
check {$high_shapes == 0} "no pin or supply shape above M5 ($high_shapes found)"

# Every flop is a scan flop with SE on scan_en
proc follows_buffers {net source} {
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $source} {
      return 1
    }
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      return 0
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  return 0
}

set flops 0
set scan_flops {}
set stray_enable 0
set clock_gates 0
set stray_test_enable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    incr clock_gates
    if {![follows_buffers [[$inst findITerm SE] getNet] scan_en]} {
      incr stray_test_enable
    }
    continue
  }
  if {![$master isSequential]} continue
  incr flops
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
    if {![follows_buffers [[$inst findITerm SE] getNet] scan_en]} {
      incr stray_enable
    }
  }
}
check {$flops > 0 && [llength $scan_flops] == $flops} "scan flops [llength $scan_flops] of $flops flops"
check {$stray_enable == 0} "SE of every scan flop on scan_en ($stray_enable not)"
check {$clock_gates > 0 && $stray_test_enable == 0} "test enable of all $clock_gates clock gates on scan_en ($stray_test_enable not)"

# Chains from scan_in to scan_out, through buffers, at most 2000 flops each
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set chained 0
foreach index {0 1} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set broken ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      set broken "fans out to [llength $next] SI pins"
      break
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$length > $flops} {
      set broken "loops"
      break
    }
  }
  if {$broken eq "" && ![reaches_port $net "scan_out\[$index\]"]} {
    set broken "does not end on scan_out\[$index\]"
  }
  check {$broken eq "" && $length > 0 && $length <= 2000} "scan chain $index: $length flops (at most 2000) $broken"
  incr chained $length
}
check {$chained == $flops} "chains hold $chained of $flops flops"

# The top's scan ports: two chains a tile and three of its own
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/juliet_cpe/orfs/results/asap7/juliet_cpe/base/1_2_yosys.v"}]
set top_chains -1
set top_tiles -1
if {[file readable $top_netlist]} {
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  regexp {input\s+\[(\d+):0\]\s*scan_in\s*;} $text -> msb
  if {[info exists msb]} {
    set top_chains [expr {$msb + 1}]
  }
  set top_tiles [regexp -all {\ncpe_tile\s|\n\s+cpe_tile\s} $text]
}
check {$top_tiles == 16 && $top_chains == 2 * $top_tiles + 3} \
  "top netlist $top_netlist: $top_tiles tiles and $top_chains scan chains (35 for 16 tiles)"

if {[llength $failures]} {
  puts "FAIL [llength $failures] floorplan or scan targets missed"
  exit 1
}
puts "PASS floorplan and scan targets"
