# Added cells of juliet_cpe by what they serve: the tile pins they drive, the
# tile pins or ports they come from, or the band (scripts/added_cells.sh)
set later $::env(LATER_ODB)
set original {}
set channel [open $::env(BASE_NAMES)]
foreach name [split [read $channel] "\n"] { if {$name ne ""} { dict set original $name 1 } }
close $channel
read_db $later
set block [ord::get_db_block]
proc output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] } }
  return NULL
}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $original $name] || [regexp {TAPCELL|FILLER|DECAP|cpe_tile} $master]} continue
  regsub {[0-9_]+$} [lindex [split $name /] end] {} prefix
  if {[regexp {^clk|^clock|^delaybuf} $prefix]} { dict incr groups "clock tree"; continue }
  if {$prefix eq "hold"} { set kind hold } elseif {$prefix in {input output}} { set kind port } else { set kind repeater }
  # forward to original sinks
  set label ""
  set queue [list $inst]
  set seen {}
  while {[llength $queue] && $label eq ""} {
    set current [lindex $queue 0]; set queue [lrange $queue 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set other [$sink getInst]
      set oname [$other getName]
      if {[regexp {cpe_tile} [[$other getMaster] getName]]} { set label "to tiles [regsub {\[.*} [[$sink getMTerm] getName] {}]"; break }
      if {![dict exists $original $oname] && ![dict exists $seen $oname]} { dict set seen $oname 1; lappend queue $other }
    }
    if {[llength [$net getBTerms]] && $label eq ""} { set label "to ports [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]" }
  }
  if {$label eq ""} {
    # backward to the original driver
    set current $inst
    for {set step 0} {$step < 300} {incr step} {
      set net [input_net $current]
      if {$net eq "NULL"} break
      set up ""
      foreach it [$net getITerms] { if {[$it isOutputSignal]} { set up $it } }
      if {$up eq ""} { if {[llength [$net getBTerms]]} { set label "from ports [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]" }; break }
      set upinst [$up getInst]
      if {[regexp {cpe_tile} [[$upinst getMaster] getName]]} { set label "from tiles [regsub {\[.*} [[$up getMTerm] getName] {}]"; break }
      if {[dict exists $original [$upinst getName]]} { set label band; break }
      set current $upinst
    }
  }
  if {$label eq ""} { set label other }
  dict incr groups "$label | $kind"
}
set total 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "%7d %s" $count $key]
  incr total $count
}
puts [format "%7d total" $total]

puts "hold buffers by the register they feed"
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] || ![string match hold* [lindex [split $name /] end]]} continue
  set current $inst
  set label none
  for {set step 0} {$step < 50} {incr step} {
    set net NULL
    foreach iterm [$current getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net eq "NULL"} break
    set next ""
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set other [$sink getInst]
      if {[dict exists $original [$other getName]]} { set label "[regsub -all {\[[0-9]+\]} [$other getName] {[]}] [[$sink getMTerm] getName]"; break }
      set next $other
    }
    if {$label ne "none" || $next eq ""} break
    set current $next
  }
  regsub {/[^/]*$} $label {} short
  regsub {\\\[.*} [lindex [split $label] 0] {} key; dict incr groups $key
}
set shown 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  if {[incr shown] > 12} break
  puts [format "%7d %s" $count $key]
}

set present {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set present [$inst getName] 1
}
set removed 0
dict for {name -} $original {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts [format "%7d of the base's instances removed" $removed]
