# juliet_cpe placement: global, scan stitching, repair at SS, detailed

source flow/common/stage.tcl
source flow/common/scan_chains.tcl
set_thread_count 4

open_stage build/juliet_cpe/3_scan.odb constraints/juliet_cpe_func.sdc
read_liberty build/juliet_cpe/tile/cpe_tile_slow.lib

# scan_en stays free here, so that its net to every scan flop and clock gate
# gets buffered and the shift paths are repaired too. Sign-off holds it in
# each mode.
unset_case_analysis [get_ports scan_en]

# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Global placement
# A blockage over the whole array, from the west strip to the east edge,
# keeps the top's logic in the band and the strip. It is lifted once the
# cells are legal, so that the repeaters, the clock tree and the hold buffers
# of the crossings can use the channels.
set core [$block getCoreArea]
set band_top [$core yMax]
set strip_x [$core xMax]
foreach blockage [$block getBlockages] {
  set band_top [expr {min($band_top, [[$blockage getBBox] yMin])}]
  set strip_x [expr {min($strip_x, [[$blockage getBBox] xMin])}]
}
set array [odb::dbBlockage_create $block $strip_x $band_top [$core xMax] [$core yMax]]

remove_buffers
set tie_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set tie_masters [$master getName] [$mterm getName]
      }
    }
  }
}
dict for {master pin} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout $library/$master/$pin
}

# Band guides
# Zones put the logic in the order of the data flow: the register block and
# the fabric side of the crossings at the foot of the west strip beside the
# AHB pins, the argmin and unwrap at the middle where the window sums come
# down, and the derotator with the output registers under the out_* pins.
# Fences (dbRegion) stop the placer here with GPL-0304, because each region
# counts the whole array as its own fixed area. Instead, each group's
# registers keep their order from a first quadratic placement, are spread
# over their zone and held there while the rest is placed around them, and
# are freed for legalization. Repair and clock buffers are then free to go
# anywhere. Only registers keep their hierarchical names, so a zone is sized
# from the registers and the unclaimed logic of their fan-in cone.
proc fanin_logic {seeds claimed} {
  set cone {}
  set work $seeds
  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      foreach source [$net getITerms] {
        set cell [$source getInst]
        set master [$cell getMaster]
        if {![$source isOutputSignal] || [$master isBlock] || [$master isSequential]
            || [dict exists $claimed $cell]} {
          continue
        }
        dict set claimed $cell 1
        lappend cone $cell
        lappend work $cell
      }
    }
  }
  return $cone
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# Each zone is sized for 35% of its cells, under the placement density of
# 0.5, so that the timing-driven growth of its cells still fits. At 50% and
# 0.6 the router left most of its markers on M2 in these zones.
set guide_utilization 0.35
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set band_rows [expr {($band_top - [$core yMin]) / $row_height}]

# Name, registers, x of the centre (or the strip for the register block)
# and rows from the band's top (the strip's zone is as tall as its area
# needs, from the core's foot). The argmin keeps the lower third of the band free for
# the delay line to pass under it.
set guides [list \
  derotator [get_cells {u_derotator.* out_phase* out_valid*}] \
    [expr {[$die xMin] + 3 * $die_width / 4}] $band_rows \
  argmin [get_cells {u_argmin.* u_unwrap.* quadrant*}] \
    [expr {[$die xMin] + $die_width / 2}] [expr {2 * $band_rows / 3}] \
  registers [concat [get_cells u_regs.*] [all_registers -clock fab_clk]] \
    strip 0]

global_placement -skip_nesterov_place

set claimed {}
set zones {}
set held {}
foreach {name cells center rows} $guides {
  set seeds {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $claimed $inst]} {
      dict set claimed $inst 1
      lappend seeds $inst
    }
  }
  set members [concat $seeds [fanin_logic $seeds $claimed]]
  foreach inst $members {
    dict set claimed $inst 1
  }

  if {$center eq "strip"} {
    set x_min [$core xMin]
    set width [expr {(($strip_x - $x_min) / $site_width) * $site_width}]
    set rows [expr {int(ceil([cell_area $members] / $guide_utilization / $width / $row_height))}]
    set height [expr {$rows * $row_height}]
    set y_min [$core yMin]
    set y_top [expr {$y_min + $height}]
  } else {
    set height [expr {$rows * $row_height}]
    set width [expr {[cell_area $members] / $guide_utilization / $height}]
    set width [expr {(int($width) / $site_width + 1) * $site_width}]
    set x_min [expr {[$core xMin] + (($center - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set x_min [expr {min($x_min, [$core xMax] - $width)}]
    set y_min [expr {$band_top - $height}]
    set y_top $band_top
  }
  set x_max [expr {$x_min + $width}]
  foreach {other box} $zones {
    lassign $box other_x_min other_y_min other_x_max
    if {$x_min < $other_x_max && $x_max > $other_x_min && $y_min < $band_top} {
      error "the $name zone overlaps the $other zone"
    }
  }
  lappend zones $name [list $x_min $y_min $x_max]
  puts [format "zone %-9s %5d cells (%4d registers), %7.1f um2 in (%.2f, %.2f) to (%.2f, %.2f)" \
    $name [llength $members] [llength $seeds] [expr {[cell_area $members] / 1e6}] \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
    [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_top]]

  # Registers on an even grid over the zone, in their first x order
  set count [llength $seeds]
  set widest [tcl::mathfunc::max {*}[lmap inst $seeds {[$inst getMaster] getWidth}]]
  set fit_columns [expr {$width / ($widest + $site_width)}]
  set slot_rows [expr {int(ceil(max(sqrt(double($count) * $height / $width), double($count) / $fit_columns)))}]
  set slot_rows [expr {min($rows, $slot_rows)}]
  set slot_columns [expr {int(ceil(double($count) / $slot_rows))}]
  set column_pitch [expr {($width - 2 * $site_width) / max(1, $slot_columns - 1)}]
  set row_step [expr {$rows / $slot_rows}]
  set by_x [lsort -integer -index 0 [lmap inst $seeds {concat [$inst getLocation] $inst}]]
  for {set column 0} {$column < $slot_columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $slot_rows}] [expr {($column + 1) * $slot_rows - 1}]]
    set x [expr {$x_min + ($column * $column_pitch / $site_width) * $site_width}]
    set row 0
    foreach entry [lsort -integer -index 1 $slice] {
      set inst [lindex $entry 2]
      $inst setLocation $x [expr {$y_min + $row * $row_step * $row_height}]
      $inst setPlacementStatus FIRM
      incr row
    }
  }
  dict set held $name $seeds
  if {$center eq "strip"} {
    set strip_zone_top $y_top
  }
}

# The strip above the register block's zone is blocked too. Left open, it
# drew distribution buffers that pull towards several tiles up to 285 um
# above the band, and their loads' chains ran up and down it (in_data to
# tile 14 arrived at 1,139 ps on the first placement).
set strip [odb::dbBlockage_create $block [$core xMin] $strip_zone_top $strip_x [$core yMax]]
global_placement -timing_driven -density 0.5
dict for {name seeds} $held {
  foreach inst $seeds {
    $inst setPlacementStatus PLACED
  }
}

# The placer's overflow leaves a few cells that pull hard towards the tiles
# above the band, some on a tile, beyond the legalizer's reach. They go
# straight down into the band's top row before legalization, or in the west
# strip into the top row of the register block's zone.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set top [expr {$x + $width > $strip_x ? $band_top : $strip_zone_top}]
  if {$y + $height > $top} {
    $inst setLocation $x [expr {$top - $height}]
    incr moved
  }
}
puts "moved into the band or the register block's zone: $moved cells"
detailed_placement
odb::dbBlockage_destroy $array
odb::dbBlockage_destroy $strip

# Scan chains
# Bits 2N and 2N+1 of scan_in and scan_out carry the west and east halves of
# the core_clk flops, bit 2N+2 the fab_clk flops. Each chain is ordered
# nearest-first from its scan_in pin, and never ends on the first stage of a
# synchronizer, whose output must not reach a port.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The flop, clock gate or port that drives a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    set inputs [lmap term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }]
    if {[llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# The clock port of a register, through the tree, buffers and clock gates
proc clock_port {flop} {
  set source [source_of [[$flop findITerm CLK] getNet]]
  while {$source ne "NULL" && [$source getObjectType] == $odb::dbInstObj} {
    if {![string match ICG* [[$source getMaster] getName]]} {
      return ""
    }
    set source [source_of [[$source findITerm CLK] getNet]]
  }
  return [expr {$source eq "NULL" ? "" : [$source getName]}]
}

# A synchronizer's first stage takes its D from a register of the other clock
proc first_stage {flop} {
  set source [source_of [[$flop findITerm D] getNet]]
  if {$source eq "NULL" || [$source getObjectType] != $odb::dbInstObj
      || ![string match SDFH* [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_port $source] ne [clock_port $flop]}]
}

proc nearest_first {flops x y} {
  set left [lmap flop $flops {concat [$flop getLocation] $flop}]
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

set tile_count [llength [get_cells -quiet -filter "ref_name == cpe_tile" *]]
set domains {}
foreach flop [scan_flops $block] {
  dict lappend domains [clock_port $flop] $flop
}
foreach port [dict keys $domains] {
  if {$port ni {core_clk fab_clk}} {
    error "[llength [dict get $domains $port]] scan flops are clocked from '$port'"
  }
}
lassign [split_by_x [dict get $domains core_clk]] core_west core_east
set chains [list \
  [expr {2 * $tile_count}] $core_west \
  [expr {2 * $tile_count + 1}] $core_east \
  [expr {2 * $tile_count + 2}] [dict get $domains fab_clk]]

foreach {bit flops} $chains {
  if {[llength $flops] > 2000} {
    error "scan chain $bit would hold [llength $flops] flops"
  }
  set pin [[$block findBTerm "scan_in\[$bit\]"] getBBox]
  set order [nearest_first $flops [$pin xCenter] [$pin yCenter]]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [port_net $block "scan_in\[$bit\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the top's scan_out bits low, so the tie and its buffer go
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1
         && [[lindex [$old getITerms] 0] isOutputSignal]} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set inputs [lmap term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      $term getNet
    }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old [lindex $inputs 0]
    if {$old eq ""} {
      break
    }
  }
  puts "scan chain $bit: [llength $order] flops"
}

# Port buffers
buffer_ports -inputs -outputs

# Repair at the slow corner
# Margins of 20% on transition and 10% on capacitance, because on the fifth
# pass the routed clock-gate enables of one delay-line stage ended up to 2.4%
# over their limit.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports build/juliet_cpe/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
  > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

save_stage build/juliet_cpe/4_place.odb
