# cpe_tile port branch on the finished tile at SS: at most 10 ps of spread

source flow/common/stage.tcl
source flow/common/timed_liberty.tcl
source flow/common/extraction.tcl
source flow/cpe_tile/port_branch.tcl

set odb [expr {[info exists ::env(PORT_BRANCH_ODB)] ? $::env(PORT_BRANCH_ODB) : "build/cpe_tile/6_final.odb"}]
set limit [expr {[info exists ::env(PORT_BRANCH_LIMIT)] ? $::env(PORT_BRANCH_LIMIT) : 10.0}]
read_db $odb
read_timed_libraries SS
extract_routed build/checks/port_branch/SS.spef
read_spef build/checks/port_branch/SS.spef
set ::clock_tree_built 1
read_sdc constraints/cpe_tile_func.sdc

set groups [port_branch_groups [ord::get_db_block]]
dict for {driver pins} $groups {
  puts [format "  %-28s %-22s %3d registers, mean %.1f ps" [$driver getName] [[$driver getMaster] getName] \
    [llength $pins] [port_branch_mean $pins]]
}
lassign [port_branch_spread $groups] low high count
set spread [expr {$high - $low}]
if {$count < 300} {
  puts "FAIL port branch: only $count registers found"
  exit 1
}
if {$spread > $limit} {
  puts [format "FAIL port branch at SS: %d registers %.1f to %.1f ps, spread %.1f ps (at most %.1f)" \
    $count $low $high $spread $limit]
  exit 1
}
puts [format "PASS port branch at SS: %d registers %.1f to %.1f ps, spread %.1f ps (at most %.1f)" \
  $count $low $high $spread $limit]
