# juliet_cpe pins: samples on the south edge, control and test on the west

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set track_x [ord::microns_to_dbu 0.048]
set track_y [ord::microns_to_dbu 0.048]
set offset_x [ord::microns_to_dbu 0.012]
set offset_y [ord::microns_to_dbu 0.012]

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc bit_range {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_south {names center pitch} {
  global offset_x track_x
  set x [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    set on_track [expr {$offset_x + (($x - $offset_x) / $track_x) * $track_x}]
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $on_track] 0] \
      -pin_size {0.024 0.24} -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

proc place_west {names bottom pitch} {
  global offset_y track_y
  set y $bottom
  foreach name $names {
    set on_track [expr {$offset_y + (($y - $offset_y) / $track_y) * $track_y}]
    place_pin -pin_name $name -layer M4 -location [list 0 [ord::dbu_to_microns $on_track]] \
      -pin_size {0.24 0.024} -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
}

# Sample ports
# Each bus sits in the middle of its half of the south edge, west to east in
# the neighbour's order: valid, then (outputs only) the phase, then the data
# from symbol 0, XI, XQ, YI and YQ, LSB first.
set south_pitch [expr {27 * $track_x}]
set in_names [concat in_valid [bus in_data]]
set out_names [concat out_valid [bus out_phase] [bus out_data]]
set quarter [expr {([$die xMax] - [$die xMin]) / 4}]
place_south $in_names [expr {[$die xMin] + $quarter}] $south_pitch
place_south $out_names [expr {[$die xMin] + 3 * $quarter}] $south_pitch

# Resets, the fabric clock, AHB and the top's own scan ports along the band.
# The core clock's pin is placed by floorplan.tcl's clock_pin_y.
set chains [llength [bus scan_in]]
set top_scan {}
foreach bit [bit_range scan_in [expr {2 * $tile_count}] [expr {$chains - 1}]] \
        out [bit_range scan_out [expr {2 * $tile_count}] [expr {$chains - 1}]] {
  lappend top_scan $bit $out
}
set west_names [concat core_rst_n fab_clk fab_rst_n \
  ahb_hsel [bus ahb_htrans] ahb_hwrite [bus ahb_hsize] ahb_hready [bus ahb_haddr] [bus ahb_hwdata] \
  [bus ahb_hrdata] ahb_hreadyout ahb_hresp scan_en $top_scan]
set west_pitch [expr {3 * $track_y}]
place_west $west_names [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}] $west_pitch
place_west core_clk $clock_pin_y $west_pitch

# Each tile's scan ports enter level with the channel that its pins face.
# The channel height comes from floorplan.tcl, which sources this file.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cpe_tile"} {
    continue
  }
  regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set center [expr {[$box yMax] + $channel_y / 2}]
  } else {
    set center [expr {[$box yMin] - $channel_y / 2}]
  }
  dict lappend channels $center $index
}
dict for {center indices} $channels {
  set names {}
  foreach index [lsort -integer $indices] {
    lappend names {*}[bit_range scan_in [expr {2 * $index}] [expr {2 * $index + 1}]] \
      {*}[bit_range scan_out [expr {2 * $index}] [expr {2 * $index + 1}]]
  }
  place_west $names [expr {$center - ([llength $names] - 1) * $west_pitch / 2}] $west_pitch
}
