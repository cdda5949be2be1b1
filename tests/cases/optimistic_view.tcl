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

# Setup constraints of the pin, rise and fall, lowered by the amount. A
# table's values may run over several lines.
set pin ""
set check ""
set changed 0
set in_values 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set check $type
  } elseif {$pin eq $target && $check eq "setup_rising"
            && ($in_values || [regexp {^\s*values\("} $line])} {
    if {!$in_values} {
      incr changed
    }
    set in_values [expr {![string match {*);*} $line]}]
    regexp {^([^"]*)(".*")([^"]*)$} $line -> head quoted tail
    set numbers [regsub -all {[-0-9.]+(e[-+]?[0-9]+)?} $quoted {[format %.5f [expr {\0 - $amount}]]}]
    set line $head[subst -nobackslashes -novariables $numbers]$tail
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
