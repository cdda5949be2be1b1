# juliet_cpe clock trees of the band, for core_clk and fab_clk

source flow/common/stage.tcl
source flow/common/corners.tcl
set_thread_count 4

read_db build/juliet_cpe/4_place.odb
read_corner_libraries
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

# The tiles' clock pins go on a net of their own for now. The stock builder
# puts the tiles and every clock gate into one tree for "macros" that spans
# the die, and then pads the band's registers by hundreds of delay buffers to
# balance it (1.0 ns latency and 430 ps skew in a trial).
set core_net [[$block findBTerm core_clk] getNet]
set tile_net [odb::dbNet_create $block core_clk_tiles]
$tile_net setSigType CLOCK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm core_clk]
    $pin disconnect
    $pin connect $tile_net
  }
}

# Band root
# The band's registers and clock gates hang from a root above the middle of
# the band, under the channel between columns 1 and 2, which the tiles' tree
# feeds later from its node in C01. The stock builder grows the band's tree
# below it.
set die [$block getDieArea]
set band_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1e9}
}]]
set band_net [odb::dbNet_create $block core_clk_band]
$band_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  $iterm disconnect
  $iterm connect $band_net
}
set band_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_band_root]
$band_root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {$band_top - [ord::microns_to_dbu 4.32]}]
$band_root setPlacementStatus PLACED
[$band_root findITerm A] connect $core_net
[$band_root findITerm Y] connect $band_net

# Band trees for core_clk and fab_clk
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

set_placement_padding -global -left 0 -right 0
detailed_placement
save_stage build/juliet_cpe/5_1_cts.odb
