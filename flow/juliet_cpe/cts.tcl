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

# The platform estimates clock wires at 51 ohm/um, well above the M4 to M7
# that they are routed on. On the first trial of the H-tree, the resistance-
# aware global route read the tiles' clock pins and the band's registers
# within 3 ps of an estimate with clock wires taken as M6.
set_wire_rc -clock -layer M6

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

# The band's tree hangs from clock_band_root, which the tiles' tree feeds
# from its node in C01. The tiles' clock pins wait on core_clk_tiles.
set core_net [[$block findBTerm core_clk] getNet]
set tile_net [$block findNet core_clk_tiles]
set band_root [$block findInst clock_band_root]
set band_net [[$band_root findITerm Y] getNet]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}

# H-tree to the tiles' clock pins
# Every buffer is a BUFx12 in LVT. Positions come from the pins: the run
# from the clock pin goes east along C12 to the split node, where C12 crosses
# the channel between columns 1 and 2, each pin channel's node sits at the
# middle of the pins' x, a quarter node at the middle of each pair of
# columns, a column node under each column's pins and a leaf beside each pin.
# From the split node to every pin the tree is the same, so it needs no delay
# chains.
proc add_clock_buffer {block name master input output x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
# Nets take the name of their driver with _net, since Verilog holds nets
# and instances in one name space.
proc tree_buffer {block name input x y} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  add_clock_buffer $block $name BUFx12_ASAP7_75t_L $input $net $x $y
  return $net
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set channel_width [ord::microns_to_dbu 10.8]
set channels {}
foreach tile $tiles {
  set pin [$tile findITerm core_clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set toward [expr {[$tile getOrient] eq "MX" ? 1 : -1}]
  set channel_y [expr {[[$tile getBBox] [expr {$toward > 0 ? "yMax" : "yMin"}]] + $toward * $channel_width / 2}]
  dict lappend channels $channel_y [list $pin $x $toward]
}
if {[dict size $channels] != 2} {
  error "the tiles' clock pins face [dict size $channels] channels, expected 2"
}
set channel_ys [lsort -integer [dict keys $channels]]
set split_y [expr {round([mean $channel_ys])}]
set column_edges {}
foreach tile $tiles {
  dict set column_edges [[$tile getBBox] xMin] [[$tile getBBox] xMax]
}
set column_starts [lsort -integer [dict keys $column_edges]]
if {[llength $column_starts] != 4} {
  error "the tiles stand in [llength $column_starts] columns, expected 4"
}
set trunk_x [expr {([dict get $column_edges [lindex $column_starts 1]] + [lindex $column_starts 2]) / 2}]
set pin_xs [lsort -integer -unique [lmap entry [concat {*}[dict values $channels]] {lindex $entry 1}]]
if {[llength $pin_xs] != 4} {
  error "the tiles' clock pins lie in [llength $pin_xs] columns, expected 4"
}
set node_x [expr {round([mean $pin_xs])}]
set quarter_xs [list [expr {round([mean [lrange $pin_xs 0 1]])}] [expr {round([mean [lrange $pin_xs 2 3]])}]]

# Root beside the core_clk pin and one repeater on the run along C12
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2.0]}]
set root_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
if {abs($root_y - $split_y) > [ord::microns_to_dbu 1.0]} {
  error "the core_clk pin is not level with the split node in C12"
}
set net [tree_buffer $block clock_root $core_net $root_x $split_y]
set net [tree_buffer $block clock_run $net [expr {($root_x + $trunk_x) / 2}] $split_y]
set split_net [tree_buffer $block clock_split $net $trunk_x $split_y]

# Channels, quarters, columns and leaves
set leaf_offset [ord::microns_to_dbu 2.16]
set channel_nets {}
foreach channel_y $channel_ys index {0 1} {
  set channel_net [tree_buffer $block clock_channel_$index $split_net $node_x $channel_y]
  dict set channel_nets $index $channel_net
  foreach quarter_x $quarter_xs side {west east} {
    set quarter_net [tree_buffer $block clock_quarter_${index}_$side $channel_net $quarter_x $channel_y]
    foreach pin_x $pin_xs {
      if {($side eq "west") != ($pin_x < $node_x)} continue
      set column [lsearch $pin_xs $pin_x]
      set column_net [tree_buffer $block clock_column_${index}_$column $quarter_net $pin_x $channel_y]
      foreach entry [dict get $channels $channel_y] {
        lassign $entry pin x toward
        if {$x != $pin_x} continue
        set tile_name [[$pin getInst] getName]
        regexp {g_tile\\?\[(\d+)\\?\]} $tile_name -> tile_index
        set leaf_net [tree_buffer $block clock_leaf_$tile_index $column_net $pin_x \
          [expr {$channel_y - $toward * $leaf_offset}]]
        $pin disconnect
        $pin connect $leaf_net
      }
    }
  }
}
if {[llength [$tile_net getITerms]] != 0} {
  error "tiles' clock pins left off the H-tree: [llength [$tile_net getITerms]]"
}
odb::dbNet_destroy $tile_net

# Band feed
# The band's root hangs from C01's node through a buffer beside it, so that
# the root, the run, the split node and the channel node are
# shared by the band and every tile.
set band_feed [tree_buffer $block clock_band_feed [dict get $channel_nets 0] $trunk_x [lindex $channel_ys 0]]
[$band_root findITerm A] disconnect
[$band_root findITerm A] connect $band_feed

# The band's tree stage repaired the run from the clock pin to the band's
# root with buffers, which now drive nothing and go.
set unused 1
set removed 0
while {$unused} {
  set unused 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] > 0 || [llength [$output getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      odb::dbInst_destroy $inst
    }
    incr removed
    set unused 1
  }
}
puts "buffers that drove nothing, removed: $removed"

set_placement_padding -global -left 0 -right 0
detailed_placement

# Long data wires get their repeaters before the balance is measured
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/juliet_cpe_func.sdc
set_propagated_clock [all_clocks]
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cpe_tile" *] -filter "name == core_clk"]

estimate_parasitics -placement
set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
puts [format "tiles' clock pins %.1f to %.1f ps on the H-tree" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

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
# Delay buffers go between the band's feed and its root when the band is
# early, and after both channel nodes, ahead of their quarter nodes, when the
# tiles are early. The band feed stays on C01's node either way.
set delay_buffers 0
while {1} {
  # Arrivals without the SDC's late derate of 1.05. Taking the band's tree
  # as M5 against the H-tree as M6 had left the band 55 ps early in flat
  # timing of the first trial's global route.
  estimate_parasitics -placement
  set tile_arrival [expr {[mean_arrival $tile_pins] / 1.05 + $tile_insertion}]
  set top_arrival [expr {[mean_arrival $crossing_pins] / 1.05}]
  set offset [expr {$top_arrival - $tile_arrival}]
  puts [format "crossing registers %.1f ps, tiles' port registers %.1f ps" $top_arrival $tile_arrival]
  if {abs($offset) < 15.0 || $delay_buffers >= 40} {
    break
  }
  if {$offset < 0} {
    set input [$band_root findITerm A]
    set feed [$input getNet]
    set net [odb::dbNet_create $block "clock_delay_net_$delay_buffers"]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    lassign [$band_root getLocation] x y
    add_clock_buffer $block "clock_delay_$delay_buffers" BUFx4_ASAP7_75t_L $feed $net $x $y
    incr delay_buffers
  } else {
    dict for {index channel_net} $channel_nets {
      set net [odb::dbNet_create $block "clock_delay_net_$delay_buffers"]
      $net setSigType CLOCK
      foreach side {west east} {
        set input [[$block findInst clock_quarter_${index}_$side] findITerm A]
        set feed [$input getNet]
        $input disconnect
        $input connect $net
      }
      lassign [[$block findInst clock_channel_$index] getLocation] x y
      add_clock_buffer $block "clock_delay_$delay_buffers" BUFx12_ASAP7_75t_L $feed $net $x $y
      incr delay_buffers
    }
  }
  detailed_placement
}
puts "delay buffers in the band's feed or the channels: $delay_buffers"
detailed_placement

# Each crossing register into its tiles' window. The walk up the band's
# tree stops at the band's root.
set port_net $core_net
set core_net $band_net
source flow/juliet_cpe/crossing_balance.tcl
set core_net $port_net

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
