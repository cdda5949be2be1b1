# Utilization of the tile and the top from their databases (openroad)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

# Areas in um2 by kind: logic (every standard cell but the physical ones),
# physical (taps, fillers and decaps: LEF classes CORE WELLTAP and CORE
# SPACER), macro (hardened blocks), and the core.
proc measure {file name} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$file can't be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [[$chip getBlock] getName] ne $name} {
    fail "$file holds no $name"
  }
  set block [$chip getBlock]
  set to_um2 [expr {1.0 / [$db getDbuPerMicron] ** 2}]
  set areas [dict create logic 0.0 physical 0.0 macro 0.0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {[$master isBlock]} {
      dict set areas macro [expr {[dict get $areas macro] + $area}]
      dict incr areas macros
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      dict set areas physical [expr {[dict get $areas physical] + $area}]
    } else {
      dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set areas core [expr {[$core dx] * [$core dy] * $to_um2}]
  if {[dict get $areas core] <= 0 || [dict get $areas logic] <= 0} {
    fail "$file has no core area or no cells"
  }
  return $areas
}

proc report_level {level areas} {
  dict with areas {}
  set free [expr {$core - $macro}]
  set without [expr {100.0 * $logic / $free}]
  set with [expr {100.0 * ($logic + $physical) / $free}]
  puts [format "%-10s core %.1f um2, cells %.1f um2, taps and fill %.1f um2" $level $core $logic $physical]
  if {$macros} {
    puts [format "%-10s %d macros %.1f um2 (%.1f%% of the core), %.1f um2 of core beside them" \
      $level $macros $macro [expr {100.0 * $macro / $core}] $free]
    puts "FIGURE utilization_${level}_macro_um2 [format %.1f $macro]"
    puts "FIGURE utilization_${level}_macro_pct [format %.1f [expr {100.0 * $macro / $core}]]"
  }
  puts [format "%-10s utilization %.1f%% without taps and fill, %.1f%% with them" $level $without $with]
  puts "FIGURE utilization_${level}_pct [format %.1f $without]"
  puts "FIGURE utilization_${level}_physical_pct [format %.1f $with]"
}

set tile [measure [setting TILE_ODB build/cpe_tile/6_final.odb] cpe_tile]
set top [measure [setting TOP_ODB build/juliet_cpe/6_final.odb] juliet_cpe]

# The top's figures count the core beside the tiles
report_level tile $tile
puts "tile       the floorplan starts at 58%"
report_level top $top
puts "PASS utilization: both levels read, figures only"
exit 0
