# The port budgets' reference as sign-off takes it at the top, for a flat
# session. Sourced right after the sign-off helper in a copy of the top's
# constraints (scripts/view_vs_flat.tcl).
#
# The helper's at_mean_arrival takes the register nearest the clock's mean
# arrival over the registers that the session sees. Sign-off times the top
# with the tiles as macros, whose registers it leaves out; a flat session
# sees the tiles' registers too, whose clocks arrive later (the reference
# 12.7 ps later at FF on release 1.0's route), so its port budgets started
# or ended later than sign-off's, and a path from or to a top port read a
# different slack with the tile's view and flat for that reason alone.
#
# Here each clock's budgets count from the register that the view's session
# of the same run chose, which it writes to ::top_reference_file: the flat
# session waits for that file. The register must lie outside the instances
# that ::top_reference_blocks names. The mean over those outside registers
# is printed beside it.

foreach name {top_reference_blocks top_reference_file} {
  if {![info exists ::$name] || [set ::$name] eq ""} {
    error "top_reference.tcl: ::$name is not set"
  }
}
if {[info commands ::clock_arrival::measure] eq ""} {
  error "top_reference.tcl: the sign-off helper is not loaded"
}

proc top_reference_chosen {} {
  # The view's session reaches its constraints minutes before this one
  set limit [expr {[clock seconds] + 1800}]
  while {![file exists $::top_reference_file]} {
    if {[clock seconds] > $limit} {
      error "top_reference.tcl: no $::top_reference_file from the view's session after 30 minutes"
    }
    after 5000
  }
  set channel [open $::top_reference_file]
  set chosen {}
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set chosen {*}$line
    } elseif {$line ne ""} {
      error "top_reference.tcl: unparsed line in $::top_reference_file: $line"
    }
  }
  close $channel
  return $chosen
}

proc at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set chosen [top_reference_chosen]
  if {![dict exists $chosen $name]} {
    error "at_mean_arrival: the view's session chose no register for $name"
  }
  set target [dict get $chosen $name]
  set own {}
  set left_out 0
  set found ""
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set inside 0
    foreach block $::top_reference_blocks {
      if {[string first $block/ $label] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      incr left_out
      continue
    }
    dict set own $pin $corners
    if {$label eq $target} {
      set found $pin
    }
  }
  if {$found eq ""} {
    error "at_mean_arrival: $target, the view's register for $name, is no register of $name outside the blocks here"
  }
  set sums {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set offsets {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$found vertices] 0] rise 1] $name] {
    set values [dict get $sums $corner]
    lappend offsets [format %.2f [sta::time_sta_ui [expr {$time - [tcl::mathop::+ {*}$values] / [llength $values]}]]]
  }
  puts "port budgets of $name from $target (the view session's register, [join $offsets /] off the mean over [dict size $own] registers outside the blocks, $left_out inside left out)"
  return [list -clock $name -reference_pin $found]
}
