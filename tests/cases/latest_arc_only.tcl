# Copy of a cpe_tile Liberty view with only the latest clock-to-output arc
# of each output, as a view with one table per arc would have it:
# tclsh tests/cases/latest_arc_only.tcl VIEW COPY
# The arcs on the negated condition (the earliest path's tables) are dropped
# and the condition of the others with them.

lassign $argv view copy
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh tests/cases/latest_arc_only.tcl VIEW COPY"
  exit 2
}

set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel

set out {}
set dropped 0
set unconditioned 0
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*timing\(\) \{$} $line] && [regexp {^\s*when : "!} [lindex $lines [expr {$number + 1}]]]} {
    # Skip the group to its closing brace
    set depth 0
    for {} {$number < [llength $lines]} {incr number} {
      set line [lindex $lines $number]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        break
      }
    }
    incr dropped
    continue
  }
  if {[regexp {^\s*when : "[^!]} $line]} {
    incr unconditioned
    continue
  }
  lappend out $line
}
if {$dropped < 18 || $dropped != $unconditioned} {
  puts stderr "$view: $dropped earliest arcs dropped and $unconditioned conditions taken off, 18 or more of each expected"
  exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "$copy: $dropped earliest clock-to-output arcs dropped"
