# Standard-cell power of juliet_cpe at one corner for each run's SAIF (sta)

proc fail {message} {
  puts "POWER_STA FAIL: $message"
  exit 1
}

set corner $::env(POWER_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

# Libraries of the three flavours at the corner
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Netlists, every tile copy from the one tile netlist
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {[catch {link_design -no_black_boxes juliet_cpe} linked] || !$linked} {
  fail "juliet_cpe does not link with the tile's netlist: $linked"
}
set tiles [get_cells -filter "ref_name == cpe_tile" *]
if {[llength $tiles] != $::env(POWER_TILES)} {
  fail "[llength $tiles] tile instances, expected $::env(POWER_TILES)"
}
set cells [llength [get_cells -hierarchical *]]
puts "[llength $tiles] tiles, $cells cells, $corner libraries"

# Parasitics
# A SPEF that does not match its netlist leaves most drivers bare, so more
# than 2% of them stops the check.
if {$::env(POWER_TOP_SPEF) ne "none"} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  puts -nonewline $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > 0.02 * $cells} {
    fail "parasitics missing on too many drivers"
  }
} else {
  puts "no parasitics: pin loads only"
}

# Clocks and boundary
# The clocks let the report group the tree apart. A free-running clock pin
# takes its clock's rate, and every pin behind a clock gate its SAIF activity.
# Ideal clocks are for a netlist without a clock tree, whose unbuffered clock
# nets would give flops nanosecond clock slews.
create_clock -name core_clk -period $::env(POWER_CORE_PS) [get_ports core_clk]
create_clock -name fab_clk -period $::env(POWER_FABRIC_PS) [get_ports fab_clk]
if {$::env(POWER_CLOCKS) eq "ideal"} {
  set_clock_transition 20 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# Leaf pins that a net drives, across the hierarchy
proc leaf_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# Clock network
# Every buffer, inverter and clock gate that a clock port reaches is part of
# the clock network. A flop is on an ungated clock when no gate lies between
# it and the port.
set top [sta::top_instance]
set clock_cells {}
array set behind_gate {}
set flops(tile) 0
set flops(top) 0
set stray_loads 0
set queue [list [get_nets core_clk] 0 [get_nets fab_clk] 0]
while {[llength $queue]} {
  set queue [lassign $queue net gated]
  foreach pin [leaf_loads $net] {
    set cell [$pin instance]
    set is_gate [get_property $cell is_clock_gate]
    if {$is_gate || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend clock_cells $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue [$output net] [expr {$gated || $is_gate}]
      }
    } elseif {[get_property $pin is_register_clock]} {
      set behind_gate([get_full_name $cell]) $gated
      incr flops([expr {[$cell parent] eq $top ? "top" : "tile"}])
    } else {
      incr stray_loads
    }
  }
}

# Registers that a set of pins reaches through at most four cells of logic at
# the given level of the hierarchy
proc registers_behind {pins parent} {
  global behind_gate
  set registers {}
  for {set depth 0} {$depth < 4 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      foreach load [leaf_loads [$pin net]] {
        set cell [$load instance]
        if {[$cell parent] ne $parent} {
          continue
        }
        set name [get_full_name $cell]
        if {[info exists behind_gate($name)]} {
          dict set registers $name $cell
        } elseif {![get_property $cell is_clock_gate]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  return [dict values $registers]
}

# Ungated port and return registers
# A tile's port registers are the flops behind its data and control inputs, and
# the top's return registers the flops behind the window sums. Only those on
# an ungated clock are counted.
set skipped_ports {core_clk scan_en scan_in}
set ungated(tile) {}
set ungated(top) {}
set gated_crossing 0
foreach tile $tiles {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $tile] {
    set port [regsub {\[\d+\]$} [$pin port_name] {}]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {$port ni $skipped_ports} {
      lappend inputs $pin
    }
  }
  foreach {level pins parent} [list tile $inputs $tile top $outputs $top] {
    foreach register [registers_behind $pins $parent] {
      if {$behind_gate([get_full_name $register])} {
        incr gated_crossing
      } else {
        lappend ungated($level) $register
      }
    }
  }
}
set ungated(top) [lsort -unique $ungated(top)]

# Cells of each level
set level_cells(top) {}
set children [$top child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[$child is_leaf]} {
    lappend level_cells(top) $child
  }
}
$children finish
set level_cells(tile) $tiles
foreach level {tile top} {
  set network($level) {}
}
foreach cell $clock_cells {
  lappend network([expr {[$cell parent] eq $top ? "top" : "tile"}]) $cell
}

set structure [open $::env(POWER_DIR)/$corner.cells.json w]
puts $structure "\{\"tiles\": [llength $tiles], \"cells\": $cells,"
puts $structure "\"flops\": \{\"tile\": $flops(tile), \"top\": $flops(top)\},"
puts $structure "\"clock_cells\": \{\"tile\": [llength $network(tile)], \"top\": [llength $network(top)]\},"
puts $structure "\"ungated\": \{\"tile\": [llength $ungated(tile)], \"top\": [llength $ungated(top)]\},"
puts $structure "\"gated_crossing\": $gated_crossing, \"stray_clock_loads\": $stray_loads\}"
close $structure
puts "clock network: [llength $network(tile)] cells in the tiles, [llength $network(top)] in the top"
puts "ungated port registers [llength $ungated(tile)], return registers [llength $ungated(top)]"

# Internal, switching, leakage and total power of a set of cells, in W
proc power_of {cells} {
  set scene [sta::cmd_scene]
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap total $sum part [sta::instance_power $cell $scene] {expr {$total + $part}}]
  }
  return [join $sum ", "]
}

# Power of each run, by group for the block and by level
# Every SAIF names the same pins, so each one replaces the last one's activity.
foreach run $::env(POWER_RUNS) {
  puts "POWER_RUN $run"
  read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_DIR)/$run.saif
  with_output_to_variable annotation { report_activity_annotation }
  puts -nonewline $annotation
  report_power -digits 4
  report_power -format json -digits 6 > $::env(POWER_DIR)/$corner.$run.power.json

  set levels [open $::env(POWER_DIR)/$corner.$run.levels.json w]
  puts $levels "\{"
  foreach level {tile top} {
    puts $levels "\"$level\": \[[power_of $level_cells($level)]\],"
    puts $levels "\"${level}_clock\": \[[power_of $network($level)]\],"
    puts $levels "\"${level}_ungated\": \[[power_of $ungated($level)]\],"
  }
  set sources {}
  foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(\S.*?)\s+(\d+)\s*$} $line -> source count]} {
      fail "unread annotation line: $line"
    }
    lappend sources "\"$source\": $count"
  }
  puts $levels "\"annotation\": \{[join $sources ", "]\}"
  puts $levels "\}"
  close $levels
}
puts "POWER_DONE"
