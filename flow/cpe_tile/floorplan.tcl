# cpe_tile floorplan: square die, south-edge pins, taps

source flow/common/stage.tcl

read_cell_views
read_verilog build/cpe_tile/orfs/results/asap7/cpe_tile/base/1_2_yosys.v
link_design cpe_tile
read_sdc constraints/cpe_tile_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
check_dead_cells $block synthesis

# logic area after the scan swap
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set logic_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    incr flops
  }
  set logic_area [expr {$logic_area + $area}]
}

# Die and core
# The die side is a multiple of 2.16 um, which holds whole pairs of rows and
# whole M3, M4 and M5 tracks, so a copy mirrored about x at the top keeps its
# rails and pins on the top's grid. The core keeps 1.08 um to the south and
# north edges and is narrowed from the sides to the target utilization.
set utilization 0.58
set grid 2.16
set row_margin 1.08
set site_width 0.054
set core_area [expr {$logic_area / $utilization}]
set die_side [expr {$grid * ceil((sqrt($core_area) + 2 * $row_margin) / $grid)}]
set core_height [expr {$die_side - 2 * $row_margin}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set side_margin [expr {$site_width * round(($die_side - $core_width) / 2 / $site_width)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $side_margin $row_margin [expr {$side_margin + $core_width}] [expr {$die_side - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: %d flops, logic with scan %.1f um2, die %.2f um square, core %.2f x %.2f um, utilization %.1f%%" \
  $flops $logic_area $die_side $core_width $core_height [expr {100 * $logic_area / ($core_width * $core_height)}]]

# ties beside their loads
set tie_lib [get_name [get_property [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout $tie_lib/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_lib/TIEHIx1_ASAP7_75t_L/H

# South-edge pins
# West to east: lanes 0 and 1 of the samples, the coefficients, control and
# clock, the window sum, the penalties, then lanes 2 and 3. The tile's own
# logic follows its lanes, and the clock enters near the middle.
set pin_order {
  {in_data[%d] 0 47}
  {cfg_cos[%d] 0 6}
  {cfg_sin[%d] 0 6}
  in_valid cfg_enable core_rst_n scan_en
  {scan_in[%d] 0 0} {scan_out[%d] 0 0}
  core_clk
  {scan_in[%d] 1 1} {scan_out[%d] 1 1}
  {out_wsum[%d] 0 15}
  {cfg_penalty[%d] 0 39}
  {in_data[%d] 48 95}
}
set pins {}
foreach entry $pin_order {
  if {[llength $entry] == 3} {
    lassign $entry pattern first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend pins [format $pattern $bit]
    }
  } else {
    lappend pins $entry
  }
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $signal_ports] ne [lsort $pins]} {
  error "pin order does not list the tile's ports exactly"
}

# Pins sit on M5 tracks (0.012 + k * 0.048 um), eight tracks apart and centred.
set track 0.048
set pitch [expr {8 * $track}]
set first_x [expr {0.012 + $track * round(($die_side - $pitch * ([llength $pins] - 1)) / 2 / $track)}]
set index 0
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.48} \
    -location [list [expr {$first_x + $index * $pitch}] 0.24] -force_to_die_boundary -placed_status
  incr index
}

# taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

save_stage build/cpe_tile/2_floorplan.odb
