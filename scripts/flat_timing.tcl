# Flat timing of juliet_cpe with every tile copy, one corner and mode a session (sta)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

# A limit can be tightened from the environment, never relaxed
proc tightened {name limit direction} {
  set value [setting $name $limit]
  if {![string is double -strict $value]
      || ($direction eq "max" && $value > $limit) || ($direction eq "min" && $value < $limit)} {
    fail "$name = $value would relax the specification's limit of $limit ps"
  }
  return $value
}

if {[info commands ::ord::get_db] ne ""} {
  fail "run this script in sta, which links the two netlists as a hierarchy"
}

set corner [string toupper [setting FLAT_CORNER SS]]
set mode [setting FLAT_MODE func]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode unknown (SS, TT, FF; func, shift)"
}
set label "$mode $corner"
set key "flat_[string tolower "${mode}_$corner"]"

set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_netlist [setting TOP_NETLIST build/juliet_cpe/6_final.v]
set tile_netlist [setting TILE_NETLIST build/cpe_tile/6_final.v]
set top_spef [setting TOP_SPEF build/juliet_cpe/6_final.spef]
set tile_spef [setting TILE_SPEF build/cpe_tile/6_final.spef]
set sdc constraints/juliet_cpe_$mode.sdc
set with_parasitics [expr {![setting FLAT_NO_SPEF 0]}]
set report_dir [setting FLAT_REPORT_DIR build/flat_timing]
set reference_file [setting FLAT_REFERENCE_FILE ""]
if {$reference_file eq ""} {
  fail "FLAT_REFERENCE_FILE is not set (scripts/flat_timing.sh writes it with scripts/reference_register.tcl)"
}

set min_slack [tightened FLAT_MIN_SLACK_PS 0 min]
set skew_limit [tightened FLAT_SKEW_LIMIT_PS 100 max]
set crossing_limit [tightened FLAT_CROSSING_SKEW_LIMIT_PS 40 max]

set inputs [list $top_netlist $tile_netlist $sdc $reference_file]
if {$with_parasitics} {
  lappend inputs $top_spef $tile_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Corner, link and parasitics (scripts/timing_session.tcl)
source scripts/timing_session.tcl
read_corner_cells $corner
set tiles [link_top $top_netlist $tile_netlist]
set tile_count [llength $tiles]
set tile_names [lmap tile $tiles {get_full_name $tile}]
puts "juliet_cpe linked with $tile_count copies of cpe_tile ($label)"
if {$with_parasitics} {
  read_parasitics $top_spef $tile_spef $tiles
  puts "parasitics: $top_spef, and $tile_spef in each copy, every loaded driver annotated"
} else {
  puts "parasitics: none read (FLAT_NO_SPEF), so wires are ideal and the figures only try the script"
}
# Port budgets from the register that sign-off takes (scripts/top_reference.tcl)
read_constraints_with_reference $sdc $report_dir/juliet_cpe_${mode}_${corner}_reference.sdc $tile_names $reference_file

# Registers by instance, and the tile copy or top each sits in
set register_of {}
set part_of {}
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $pin]
  set parent [get_full_name [$instance parent]]
  dict set register_of [get_full_name $instance] $name
  dict set part_of $name [expr {$parent in $tile_names ? $parent : "top"}]
}

# Crossing registers, found from the tile pins of every copy
# Inputs lead back to the top's launching registers and forward to the tile's
# port registers, outputs back to the tile's out_wsum registers and forward to
# the top's capturing registers. Clock pins, pins that case analysis holds
# (scan_en) and scan ports wired straight to the top's pins are left out.
proc registers_at {pins} {
  global register_of
  set names {}
  foreach pin $pins {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_of $instance]} {
      lappend names [dict get $register_of $instance]
    }
  }
  return $names
}

set top_crossing {}
set tile_port {}
set crossing_pins 0
set crossing_pairs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set connected [$pin connected_pin_iterator]
    set leaf ""
    while {$leaf eq "" && [$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf]} {
        set leaf $other
      }
    }
    $connected finish
    if {$leaf eq "" || [sta::is_clock $leaf] || [sta::pin_sim_logic_value $leaf] in {0 1}} continue
    set backward [registers_at [get_fanin -to $pin -flat -startpoints_only]]
    set forward [registers_at [get_fanout -from $pin -flat -endpoints_only]]
    if {![llength $backward] || ![llength $forward]} continue
    incr crossing_pins
    if {[get_property $pin direction] eq "input"} {
      lappend top_crossing {*}$backward
      lappend tile_port {*}$forward
    } else {
      lappend tile_port {*}$backward
      lappend top_crossing {*}$forward
    }
    foreach launch $backward {
      foreach capture $forward {
        dict set crossing_pairs [list $launch $capture] 1
      }
    }
  }
}
set top_crossing [lsort -unique $top_crossing]
set tile_port [lsort -unique $tile_port]
if {![llength $top_crossing] || ![llength $tile_port]} {
  fail "no crossing registers found ([llength $top_crossing] in the top, [llength $tile_port] in the tiles)"
}

free_clock_gates

# Setup and hold across the hierarchy
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
  fail "no constrained path (setup $setup_slack, hold $hold_slack)"
}
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

# Clock arrival of every register
# The arrival is taken midway between early and late, so the derates cancel.
# A register's active edge comes from its clock-to-output arc. Clock gates
# drive a clock and are no sinks.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

set register_count 0
set unclocked {}
set arrival {}
set clock_of {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} continue
  incr register_count
  set name [get_full_name $pin]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
      }
    }
    $paths finish
  }
  if {[dict size $times] != 1} {
    lappend unclocked $name
    continue
  }
  lassign $times clock values
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  dict set arrival $name [sta::time_sta_ui $middle]
  dict set clock_of $name $clock
}
if {![dict size $arrival]} {
  fail "no register has a propagated clock arrival"
}

proc spread {names} {
  global arrival clock_of
  set found {}
  foreach name $names {
    if {[dict exists $arrival $name]} {
      dict lappend found [dict get $clock_of $name] [dict get $arrival $name]
    }
  }
  return [dict map {clock values} $found {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

# Figures and limits
set failed {}
proc judge {name passed text} {
  global failed
  if {!$passed} {
    lappend failed $name
  }
  puts [format "%-4s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
}

puts "FIGURE ${key}_setup_slack_ps [format %.1f $setup_slack]"
puts "FIGURE ${key}_setup_tns_ps [format %.1f $setup_tns]"
puts "FIGURE ${key}_hold_slack_ps [format %.1f $hold_slack]"
puts "FIGURE ${key}_hold_tns_ps [format %.1f $hold_tns]"
judge setup [expr {$setup_slack >= $min_slack}] [format "setup worst slack %.1f ps, TNS %.1f ps (at least %s)" $setup_slack $setup_tns $min_slack]
judge hold [expr {$hold_slack >= $min_slack}] [format "hold worst slack %.1f ps, TNS %.1f ps (at least %s)" $hold_slack $hold_tns $min_slack]

set clocked [expr {$register_count - [llength $unclocked]}]
judge clocked [expr {![llength $unclocked]}] "$clocked of $register_count registers have a propagated clock [lrange $unclocked 0 2]"

dict for {clock range} [spread [dict keys $arrival]] {
  lassign $range earliest latest count
  set skew [expr {$latest - $earliest}]
  puts "FIGURE ${key}_skew_${clock}_ps [format %.1f $skew]"
  judge skew [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps over %d registers of both levels, arrivals %.1f to %.1f ps (at most %s)" \
    $clock $skew $count $earliest $latest $skew_limit]
}

# Spread inside the top and inside the widest tile copy, to tell which tree
# makes the skew
set parts {}
dict for {name part} $part_of {
  dict lappend parts $part $name
}
set widest {}
dict for {part names} $parts {
  dict for {clock range} [spread $names] {
    set width [expr {[lindex $range 1] - [lindex $range 0]}]
    set level [expr {$part eq "top" ? "top" : "tile"}]
    if {![dict exists $widest $clock $level] || $width > [lindex [dict get $widest $clock $level] 0]} {
      dict set widest $clock $level [list $width $part]
    }
  }
}
dict for {clock levels} $widest {
  dict for {level entry} $levels {
    puts [format "     %s spread %.1f ps inside %s" $clock {*}$entry]
  }
}

# Crossing skew is taken pair by pair, as the capture register's arrival
# less the launch register's, over every launch and capture register that a
# tile pin joins. The spread of each side is printed beside it.
set top_range [spread $top_crossing]
set tile_range [spread $tile_port]
set worst {}
dict for {pair -} $crossing_pairs {
  lassign $pair launch capture
  if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
  set clock [dict get $clock_of $launch]
  if {[dict get $clock_of $capture] ne $clock} continue
  set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  if {![dict exists $worst $clock] || abs($skew) > abs([lindex [dict get $worst $clock] 0])} {
    dict set worst $clock [list $skew $launch $capture]
  }
}
if {![dict size $worst]} {
  fail "no crossing pair has clock arrivals at both ends"
}

# Every pair with its clock arrivals, on request, for the clock tree's repair
set pairs_file [setting FLAT_PAIRS_FILE ""]
if {$pairs_file ne ""} {
  set channel [open $pairs_file w]
  puts $channel "launch\tcapture\tlaunch_ps\tcapture_ps\tskew_ps"
  dict for {pair -} $crossing_pairs {
    lassign $pair launch capture
    if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
    puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f" $launch $capture [dict get $arrival $launch] \
      [dict get $arrival $capture] [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]]
  }
  close $channel
}
dict for {clock entry} $worst {
  lassign $entry skew launch capture
  set top_text [expr {[dict exists $top_range $clock] ? [format "%.1f to %.1f" {*}[lrange [dict get $top_range $clock] 0 1]] : "none"}]
  set tile_text [expr {[dict exists $tile_range $clock] ? [format "%.1f to %.1f" {*}[lrange [dict get $tile_range $clock] 0 1]] : "none"}]
  puts "FIGURE ${key}_crossing_skew_${clock}_ps [format %.1f [expr {abs($skew)}]]"
  judge crossing [expr {abs($skew) <= $crossing_limit}] [format "%s crossing skew %.1f ps at worst over %d pairs on %d tile pins, from %s to %s; top's %d crossing registers at %s ps, tiles' %d port registers at %s ps (at most %s)" \
    $clock $skew [dict size $crossing_pairs] $crossing_pins $launch $capture [llength $top_crossing] $top_text [llength $tile_port] $tile_text $crossing_limit]
}

# Report of the worst paths and the clock extremes
file mkdir $report_dir
set report [file join $report_dir flat_timing_${mode}_$corner.rpt]
sta::redirect_file_begin $report
sta::report_line "Flat timing of juliet_cpe, $label, $tile_count tile copies"
sta::report_line "Netlists $top_netlist, $tile_netlist; constraints $sdc"
sta::report_line [expr {$with_parasitics ? "Parasitics $top_spef, $tile_spef" : "No parasitics"}]
sta::report_line "\nSetup, five worst paths of each group"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::report_line "\nHold, five worst paths of each group"
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
foreach {title names} [list "every register" [dict keys $arrival] "crossing registers" [concat $top_crossing $tile_port]] {
  set ranked {}
  foreach name $names {
    if {[dict exists $arrival $name]} {
      dict lappend ranked [dict get $clock_of $name] [list $name [dict get $arrival $name]]
    }
  }
  dict for {clock entries} $ranked {
    set entries [lsort -real -index 1 $entries]
    sta::report_line "\nClock arrival at $title of $clock: five earliest and five latest"
    foreach entry [concat [lrange $entries 0 4] [lrange $entries end-4 end]] {
      lassign $entry name time
      sta::report_line [format "  %8.1f ps  %s" $time $name]
    }
  }
}
sta::redirect_file_end
puts "report: $report"

if {!$with_parasitics} {
  set label "$label without parasitics"
}
if {[llength $failed]} {
  puts "FAIL flat_timing $label: [join [lsort -unique $failed] {, }]"
  exit 1
}
puts "PASS flat_timing $label"
exit 0
