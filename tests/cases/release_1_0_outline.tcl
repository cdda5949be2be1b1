# The placed tile with release 1.0's outline of 92.88 um, for the floorplan check to fail on

read_db build/cpe_tile/4_place.odb
set block [ord::get_db_block]
set side [ord::microns_to_dbu 92.88]
$block setDieArea [odb::new_Rect 0 0 $side $side]
file mkdir build/checks/release_1_0_outline
file copy -force build/cpe_tile/3_scan.odb build/checks/release_1_0_outline/3_scan.odb
write_db build/checks/release_1_0_outline/4_place.odb
