# juliet_cpe power grid: rails and M5 in the band and channels, M6 to M9 over the die

source flow/common/stage.tcl
set_thread_count 4

read_db build/juliet_cpe/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump field
# Each rail has a 16 um bump every 50 um both ways, VSS offset by 25 um in x
# and y. The field of both rails is centred on the die, with a VDD bump at
# its south-west corner. On the 354.24 x 384.48 um die that gives VDD 7
# columns by 8 rows and VSS 7 by 7, and no cell lies more than about 40 um
# across from a bump column or row of either rail. With the first VDD bump 11
# um from the west edge, as planned for the 345.60 um die, the east edge lay
# 43.2 um from the last VDD column.
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set bump_size 16.0
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set field_width [expr {$bump_pitch / 2 * floor(($die_width - $bump_size) / ($bump_pitch / 2))}]
set field_height [expr {$bump_pitch / 2 * floor(($die_height - $bump_size) / ($bump_pitch / 2))}]
set first_vdd_x [expr {[ord::dbu_to_microns [$die xMin]] + round(50 * ($die_width - $field_width)) / 100.0}]
set first_vdd_y [expr {[ord::dbu_to_microns [$die yMin]] + round(50 * ($die_height - $field_height)) / 100.0}]
puts [format "bump field %.1f x %.1f um, first VDD bump at (%.2f, %.2f)" $field_width $field_height $first_vdd_x $first_vdd_y]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Offset from the core's corner that puts a VDD strap's centre on a bump line
proc bump_offset {center origin pitch} {
  set offset [expr {fmod($center - $origin, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Rails and M5 where the standard cells are
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7 over the whole die, M6 crossing the tiles' M5 straps
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# M8 alternates every 5 um, so every bump row lies on a strap of its own rail
set m8_width 1.6
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {5.0 - $m8_width}] -pitch 10.0 \
  -offset [bump_offset $first_vdd_y $core_y 10.0]

# Three M9 straps of each rail under every bump column, 5 um apart
set m9_width 1.6
foreach shift {-5.0 0.0 5.0} {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
    -pitch $bump_pitch -offset [bump_offset [expr {$first_vdd_x + $shift}] $core_x $bump_pitch]
}

# Vias
# V6 and V8 arrays need explicit cut pitches, because pdngen's defaults break
# the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 supply pins join the M6 straps
# The halo is a quarter row short of the rows' 1.08 um cut, so that the M5
# straps of a channel reach over the rail on the tiles' edge. With the full
# 1.08 um that rail lost its vias and was fed only at the column gaps.
define_pdn_grid -name tile -macro -cells cpe_tile -voltage_domains CORE -halo {0.81 0.81 0.81 0.81}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Bumps
# Under each pad, the M9 straps of its rail become the block's supply pins,
# where the bump lands. The same spots, three points a strap, are written out
# as feed points for IR analysis.
set half [expr {$bump_size / 2}]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set m9 [[[ord::get_db] getTech] findLayer M9]
file mkdir build/juliet_cpe/reports
set snippet [open build/juliet_cpe/reports/power_sources.toml w]
puts $snippet "\[power\]"
foreach net_name {VDD VSS} shift {0.0 25.0} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bumps 0
  set points {}
  set first_x [expr {$first_vdd_x + $shift}]
  set first_y [expr {$first_vdd_y + $shift}]
  for {set x $first_x} {$x + $half <= $die_right} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y + $half <= $die_top} {set y [expr {$y + $bump_pitch}]} {
      incr bumps
      foreach box $straps {
        set strap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set low [expr {max($y - $half, [ord::dbu_to_microns [$box yMin]])}]
        set high [expr {min($y + $half, [ord::dbu_to_microns [$box yMax]])}]
        if {abs($strap_x - $x) >= $half || $low >= $high} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [$box xMin] [ord::microns_to_dbu $low] [$box xMax] [ord::microns_to_dbu $high]
        $pin setPlacementStatus FIRM
        foreach dy {-5.0 0.0 5.0} {
          if {$y + $dy >= $low && $y + $dy <= $high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
          }
        }
      }
    }
  }
  puts $snippet "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "$net_name: $bumps bumps, [llength [$bterm getBPins]] pins"
}
close $snippet

save_stage build/juliet_cpe/3_pdn.odb
