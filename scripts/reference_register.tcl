# Register that sign-off counts the port budgets from, in a session of juliet_cpe with the tile's Liberty view (sta)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL reference_register: $message"
  exit 1
}

if {[info commands ::ord::get_db] ne ""} {
  fail "run this script in sta"
}

set corner [string toupper [setting REFERENCE_CORNER SS]]
set mode [setting REFERENCE_MODE func]
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode unknown (SS, TT, FF; func, shift)"
}
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set top_netlist [setting TOP_NETLIST build/juliet_cpe/6_final.v]
set top_spef [setting TOP_SPEF build/juliet_cpe/6_final.spef]
set tile_view [setting TILE_VIEW build/juliet_cpe/tile/cpe_tile_[dict get {SS slow TT typ FF fast} $corner].lib]
set sdc constraints/juliet_cpe_$mode.sdc
set reference_file [setting REFERENCE_FILE ""]
if {$reference_file eq ""} {
  fail "REFERENCE_FILE is not set"
}
set with_parasitics [expr {![setting REFERENCE_NO_SPEF 0]}]
set inputs [list $top_netlist $tile_view $sdc]
if {$with_parasitics} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

source scripts/timing_session.tcl
read_corner_cells $corner
read_liberty $tile_view
set tiles [link_top $top_netlist ""]
if {$with_parasitics} {
  read_parasitics $top_spef "" {}
}
puts "juliet_cpe linked with [llength $tiles] copies of the view $tile_view, parasitics [expr {$with_parasitics ? $top_spef : "none"}]"
read_constraints $sdc
write_reference $reference_file
puts "PASS reference_register $mode $corner"
