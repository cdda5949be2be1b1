# juliet_cpe floorplan: tile array above the band of top logic

source flow/common/stage.tcl
set_thread_count 4

read_cell_views
read_lef build/juliet_cpe/tile/cpe_tile.lef
read_verilog build/juliet_cpe/orfs/results/asap7/juliet_cpe/base/1_2_yosys.v
link_design juliet_cpe

set db [ord::get_db]
set block [ord::get_db_block]
check_dead_cells $block synthesis

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc snap_up {dbu step} {
  return [expr {(($dbu + $step - 1) / $step) * $step}]
}

# Tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpe_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "tile instance [$inst getName] has no index"
    }
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
if {$tile_count < 12 || $tile_count > 16} {
  error "found $tile_count cpe_tile instances, expected 12 to 16"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Placement grid
# Tile corners, channels and margins are multiples of 2.16 um, which holds
# whole pairs of rows, whole sites and whole M3 to M5 tracks, so every tile,
# mirrored or not, keeps its rails and pins on the top's grid.
set grid [ord::microns_to_dbu 2.16]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set margin [ord::microns_to_dbu 1.08]
set halo [ord::microns_to_dbu 1.08]

# Channels and array
# Channels are the largest multiple of the grid within 12 um, 10.8 um.
set columns 4
set rows [expr {($tile_count + $columns - 1) / $columns}]
set channel [expr {([ord::microns_to_dbu 12.0] / $grid) * $grid}]
set pitch_x [snap_up [expr {$tile_width + $channel}] $grid]
set pitch_y [snap_up [expr {$tile_height + $channel}] $grid]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
if {max($channel_x, $channel_y) > [ord::microns_to_dbu 12.0]} {
  error "the tile's outline is off the 2.16 um grid, so a channel would exceed 12 um"
}
set array_width [expr {($columns - 1) * $pitch_x + $tile_width}]
set array_height [expr {($rows - 1) * $pitch_y + $tile_height}]

# East and north of the array, 6.48 um keeps the tiles off the die's edge.
# No tile has its pins on the north edge (see the orientations below), so
# the north margin is the same. The west strip of 12.96 um holds the
# register block, the fabric clock's logic and the core clock's root.
set side [expr {3 * $grid}]
set north $side
set west [expr {6 * $grid}]

# Band height
# The band takes the top's cells but the register block's, every flop
# counted as its scan twin, at 22% over the array's width, because it is the
# most congested part of the top. At 35% (21.6 um) repair filled the band's
# middle to 66%, and the first detailed route pass left 11,918 markers, two
# thirds of them on M2.
set cell_area 0.0
set strip_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^\\?u_regs\.} [$inst getName]]} {
    set strip_area [expr {$strip_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set band_utilization 0.22
set band_needed [expr {$cell_area / $band_utilization / [microns $array_width]}]
set band [expr {max(1, round($band_needed / [microns $grid])) * $grid}]

# Die and core
# The core keeps 1.08 um to every die edge, clear of the pins.
set die_width [expr {$west + $array_width + $side}]
set die_height [expr {$band + $array_height + $north}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $platform_dir/openRoad/make_tracks.tcl

# Tile array
# Each row fills from the die's centre line outwards (inner west, inner east,
# outer west, outer east), so tiles 2m and 2m+1 are mirror images with equal
# window-sum returns to the argmin in the middle of the band, and a short top
# row keeps the inner columns.
set positions {}
for {set row 0} {$row < $rows} {incr row} {
  foreach column {1 2 0 3} {
    lappend positions [list $row $column]
  }
}
set summary [list \
  [format "die %.3f x %.3f um (aspect %.3f), band %.3f um, west strip %.3f um, east and north %.3f um" \
    [microns $die_width] [microns $die_height] [expr {double(max($die_width, $die_height)) / min($die_width, $die_height)}] \
    [microns $band] [microns $west] [microns $side]] \
  [format "tile %.3f x %.3f um, channels %.3f um between columns and %.3f um between rows" \
    [microns $tile_width] [microns $tile_height] [microns $channel_x] [microns $channel_y]] \
  [format "band cells %.1f um2 with scan flops, %.1f%% of the band under the array; register block %.1f um2" \
    $cell_area [expr {100.0 * $cell_area / ([microns $array_width] * [microns $band])}] $strip_area]]
foreach tile $tiles position [lrange $positions 0 [expr {$tile_count - 1}]] {
  lassign $tile index inst
  lassign $position row column
  set x [expr {$west + $column * $pitch_x}]
  set y [expr {$band + $row * $pitch_y}]

  # Rows 0 and 2 are mirrored, so that their pins face rows 1 and 3 across
  # C01 and C23. C12 has no pins, and no pins face the die's edge.
  set orientation [expr {$row % 2 == 0 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  lappend summary [format "tile %2d  row %d column %d  %s  (%.3f, %.3f) to (%.3f, %.3f)" \
    $index $row $column [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]

  # No standard cells on a tile or in its halo
  create_blockage -region [list \
    [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]] \
    [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]]
}
puts [join $summary "\n"]
file mkdir build/juliet_cpe/reports
set report [open build/juliet_cpe/reports/2_floorplan.txt w]
puts $report [join $summary "\n"]
close $report

# The core clock enters on the west edge at the middle of C12, between rows
# 1 and 2, from where its run east to the split node passes no pins.
set clock_pin_y [expr {$band + 2 * $pitch_y - $channel_y / 2}]
source flow/juliet_cpe/pins.tcl

# Rows around the tiles, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [microns $halo] -halo_width_y [microns $halo]

save_stage build/juliet_cpe/2_floorplan.odb
