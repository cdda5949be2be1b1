# Worst slack through every tile pin of juliet_cpe, with the tile's Liberty view or flat (sta)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL view_vs_flat: $message"
  exit 2
}

if {[info commands ::ord::get_db] ne ""} {
  fail "run this script in sta, which links the two netlists as a hierarchy"
}

set side [setting VIEW_SIDE ""]
set corner [string toupper [setting VIEW_CORNER SS]]
set mode [setting VIEW_MODE func]
if {$side ni {view flat} || $corner ni {SS TT FF} || $mode ni {func shift}} {
  fail "side $side, corner $corner or mode $mode unknown (view, flat; SS, TT, FF; func, shift)"
}

set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_netlist [setting TOP_NETLIST build/juliet_cpe/6_final.v]
set tile_netlist [setting TILE_NETLIST build/cpe_tile/6_final.v]
set top_spef [setting TOP_SPEF build/juliet_cpe/6_final.spef]
set tile_spef [setting TILE_SPEF build/cpe_tile/6_final.spef]
set tile_view [setting TILE_VIEW build/juliet_cpe/tile/cpe_tile_[dict get {SS slow TT typ FF fast} $corner].lib]
set sdc constraints/juliet_cpe_$mode.sdc
set table [setting VIEW_TABLE build/view_vs_flat/${side}_${mode}_$corner.tsv]

set inputs [list $top_netlist $top_spef $sdc]
if {$side eq "view"} {
  lappend inputs $tile_view
} else {
  lappend inputs $tile_netlist $tile_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Corner, link, parasitics and constraints, as flat timing has them
source scripts/timing_session.tcl
read_corner_cells $corner
if {$side eq "view"} {
  read_liberty $tile_view
  set tiles [link_top $top_netlist ""]
  read_parasitics $top_spef "" {}
  puts "juliet_cpe linked with [llength $tiles] copies of the view $tile_view, parasitics $top_spef"
} else {
  set tiles [link_top $top_netlist $tile_netlist]
  read_parasitics $top_spef $tile_spef $tiles
  puts "juliet_cpe linked with [llength $tiles] copies of $tile_netlist, parasitics $top_spef and $tile_spef"
}
# Port budgets from the reference that sign-off takes: the register nearest
# the mean clock arrival over the top's own registers. The view's session
# sees no others; the flat one reads a copy of the constraints in which
# scripts/top_reference.tcl leaves the tiles' registers out of that mean.
set reference_file [file rootname $table].reference
if {$side eq "flat"} {
  set view_reference [file dirname $table]/view_[string range [file rootname [file tail $table]] 5 end].reference
  read_constraints_with_reference $sdc [file rootname $table]_reference.sdc [lmap tile $tiles {get_full_name $tile}] \
    [setting VIEW_REFERENCE_FILE $view_reference]
} else {
  read_constraints $sdc
  write_reference $reference_file
}
free_clock_gates

# Leaf pins behind a tile pin
# With the view the pin is a leaf itself. Flat, it is a hierarchical pin, and
# the paths through it are exactly those through its net's loads on the far
# side: inside the tile for an input, outside it for an output.
proc far_loads {pin} {
  if {[$pin is_leaf]} {
    return [list $pin]
  }
  set inside [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [get_full_name [$pin instance]]]/*
  set input [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [string match $inside [get_full_name $other]] == $input} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

# Worst setup and hold slack of the paths through a tile pin, none if untimed
# A pin's slack property is taken at its vertex, and away from an endpoint it
# can differ from the worst path (by 51.7 ps at an out_wsum pin in a trial),
# while a search with -through costs a whole filtered update per pin (1.3 s
# flat). So the worst paths into each
# endpoint behind the pin are listed, most critical first, and the first one
# that crosses the pin counts. Where all of the listed paths miss the pin,
# and there may be more, a search with -through settles it.
set depth 8
proc worst_through {pin} {
  global depth
  set loads [far_loads $pin]
  set crossing {}
  foreach load $loads {
    dict set crossing $load 1
  }
  if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
    set endpoints [list $pin]
  } elseif {[llength $loads]} {
    set endpoints [get_fanout -from $loads -flat -endpoints_only]
  } else {
    set endpoints {}
  }
  set worst {max none min none}
  foreach endpoint $endpoints {
    foreach delay {max min} {
      set ends [find_timing_paths -to $endpoint -path_delay $delay -group_path_count $depth -endpoint_path_count $depth]
      set slack ""
      foreach end $ends {
        foreach step [[$end path] pins] {
          if {[dict exists $crossing $step]} {
            set slack [get_property $end slack]
            break
          }
        }
        if {$slack ne ""} break
      }
      if {$slack eq "" && [llength $ends] >= $depth} {
        incr ::searches
        foreach end [find_timing_paths -through $pin -to $endpoint -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
        }
      }
      if {$slack eq ""} continue
      if {![string is double -strict $slack]} {
        fail "slack through [get_full_name $pin] reads \"$slack\""
      }
      if {abs($slack) < 1e6 && ([dict get $worst $delay] eq "none" || $slack < [dict get $worst $delay])} {
        dict set worst $delay $slack
      }
    }
  }
  return [lmap delay {max min} {
    set slack [dict get $worst $delay]
    if {$slack ne "none"} {
      set slack [format %.2f $slack]
    }
    set slack
  }]
}

# A flat tile pin is hierarchical and has no vertex, so a clock is looked
# for on the leaf pins of its net.
proc carries_clock {pin} {
  if {[$pin is_leaf]} {
    return [sta::is_clock $pin]
  }
  set clock 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [sta::is_clock $other]} {
      set clock 1
    }
  }
  $connected finish
  return $clock
}

# Setup and hold slack of every tile pin
# A clock pin is kept in the table but not timed here, since the view's
# clock arcs are insertion delays, not paths. The view's supply pins connect
# to nothing in the top netlist and are left out.
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "# $side $mode $corner tiles [llength $tiles]"
set rows 0
set searches 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[$pin net] eq "NULL"} continue
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[carries_clock $pin]} {
      puts $channel "$name\t$direction\tclock\tclock"
    } else {
      puts $channel "$name\t$direction\t[join [worst_through $pin] \t]"
    }
    incr rows
  }
}
puts $channel "# end $rows"
close $channel
puts "pins: $rows on [llength $tiles] copies, $searches searches with -through, table $table"
exit 0
