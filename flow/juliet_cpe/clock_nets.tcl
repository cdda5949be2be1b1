# Segments of the core_clk nets from the clock pin to the tiles' pins and the
# band's root, with the tiles' outlines, for the clock picture
# (CLOCK_ODB to CLOCK_SEGMENTS; openroad)

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set channel [open $::env(CLOCK_SEGMENTS) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# From the clock port down through buffers, as far as the tiles and the
# band's root
set work [list [[$block findBTerm core_clk] getNet]]
set nets 0
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  incr nets
  set driver ""
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign $driver x0 y0
    lassign [center $iterm] x1 y1
    set kind [expr {[[$inst getMaster] isBlock] ? "pin" : ([$inst getName] eq "clock_band_root" ? "band" : "buffer")}]
    puts $channel "segment $kind $x0 $y0 $x1 $y1"
    if {$kind eq "buffer" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend work [[$inst findITerm Y] getNet]
    }
  }
}
close $channel
if {$nets < 20} {
  error "only $nets clock nets traced from core_clk"
}
puts "clock nets traced: $nets"
