# cpe_tile hold repair of the scan inputs on the routed tile

# Sign-off found the first flop of chains 0 and 1 short of hold in shift
# mode by 6.5 and 1.2 ps at FF. The flow's repair never saw these paths,
# because the functional constraints give the scan inputs a 30 ps hold budget
# where shift mode gives 0 ps. New buffers could not be routed back into the
# tile (runs/tile_route.rst), so the repair swaps threshold voltages only:
# the cells keep their footprints and pins, and no wire changes. On each
# chain's first flop, the input buffers and the flop go to RVT (slower data),
# and the clock gate and buffers of its own gated branch go to SLVT (earlier
# capture clock). A first flop without a gate of its own is a port register
# on the port branch, whose Q also starts functional paths: at RVT it failed
# setup at SS by 36.9 ps into the rotator, so it keeps its Vt, and global
# route's hold repair covers its shift budget instead.

source flow/common/stage.tcl

read_db build/cpe_tile/6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swaps between Vt flavours of one cell
proc flavour {master_name vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$vt" swapped
  return $swapped
}

proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set coordinates [lmap pin [$mterm getMPins] {
      lmap box [$pin getGeometry] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    set other_coordinates [lmap pin [$other getMPins] {
      lmap box [$pin getGeometry] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
    if {$coordinates ne $other_coordinates} {
      return 0
    }
  }
  return 1
}

set swaps {}
proc swap_vt {inst vt} {
  global db swaps
  set master [$inst getMaster]
  set target_name [flavour [$master getName] $vt]
  if {$target_name eq [$master getName]} {
    return
  }
  set target [$db findMaster $target_name]
  if {$target eq "NULL" || ![same_footprint $master $target]} {
    error "[$inst getName]: no $vt flavour of [$master getName] with the same footprint"
  }
  $inst swapMaster $target
  lappend swaps "[$inst getName] [$master getName] -> $target_name"
}

# Input buffers and first flop of each chain
set first_flops {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend first_flops $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        swap_vt $inst R
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
if {[llength $first_flops] == 0} {
  error "no scan chain's first flop found"
}

# The flop, then its clock back through buffers to its clock gate
foreach flop $first_flops {
  set branch {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF} $master_name]} {
      lappend branch $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master_name]} {
      lappend branch $inst
      break
    } else {
      set branch {}
      break
    }
  }
  if {[llength $branch] == 0 || ![regexp {^ICG} [[[lindex $branch end] getMaster] getName]]} {
    puts "[$flop getName]: no clock gate of its own, flop and clock left as they are"
    continue
  }
  swap_vt $flop R
  foreach inst $branch {
    swap_vt $inst SL
  }
}
puts "Vt swaps: [llength $swaps]"
foreach line $swaps {
  puts "  $line"
}

save_stage build/cpe_tile/6_eco.odb
