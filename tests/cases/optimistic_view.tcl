# Copy of a cpe_tile Liberty view with one input's setup made optimistic:
# tclsh tests/cases/optimistic_view.tcl VIEW COPY PIN PS

lassign $argv view copy target amount
if {[llength $argv] != 4 || ![string is double -strict $amount]} {
  puts stderr "usage: tclsh tests/cases/optimistic_view.tcl VIEW COPY PIN PS"
  exit 2
}

set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel

# Setup constraints of the pin, rise and fall, lowered by the amount
set pin ""
set check ""
set changed 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set check $type
  } elseif {$pin eq $target && $check eq "setup_rising"
            && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value - $amount}]]$tail
    incr changed
  }
  lappend out $line
}
if {$changed != 2} {
  puts stderr "$target: $changed setup values changed, 2 expected"
  exit 1
}

set channel [open $copy w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "$copy: setup of $target lowered by $amount ps"
