# cpe_tile port branch on the extracted route at SS, by Vt swaps of its leaves

# Extraction drops the router's patches from the database in memory, so this
# session only chooses the swaps and writes them out. PORT_BRANCH_APPLY
# names the list to apply in a session of its own, which saves the database.
source flow/common/stage.tcl

if {[info exists ::env(PORT_BRANCH_APPLY)]} {
  read_db build/cpe_tile/6_eco.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set channel [open $::env(PORT_BRANCH_APPLY)]
  set swaps 0
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "port branch swap: no $name or $master_name"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      error "port branch swap: $master_name has another footprint than [[$inst getMaster] getName]"
    }
    $inst swapMaster $master
    incr swaps
  }
  close $channel
  puts "port branch: $swaps leaves swapped"
  save_stage build/cpe_tile/6_eco.odb
} else {

  source flow/common/timed_liberty.tcl
  source flow/common/extraction.tcl
  source flow/cpe_tile/port_branch.tcl
  read_db build/cpe_tile/6_eco.odb
  read_timed_libraries SS
  extract_routed build/cpe_tile/eco_check/port_branch_SS.spef
  read_spef build/cpe_tile/eco_check/port_branch_SS.spef
  set ::clock_tree_built 1
  read_sdc constraints/cpe_tile_func.sdc

  set block [ord::get_db_block]
  set port_groups [port_branch_groups $block]
  set before [dict create]
  dict for {driver pins} $port_groups {
    dict set before [$driver getName] [[$driver getMaster] getName]
  }
  lassign [port_branch_spread $port_groups] low high count
  puts [format "port branch routed at SS: %d registers %.1f to %.1f ps, spread %.1f ps" \
    $count $low $high [expr {$high - $low}]]
  balance_port_branch $port_groups vt_flavours {}

  set channel [open build/cpe_tile/eco_check/port_branch_swaps.txt w]
  dict for {driver pins} $port_groups {
    set name [$driver getName]
    set master_name [[$driver getMaster] getName]
    if {$master_name ne [dict get $before $name]} {
      puts $channel [list $name $master_name]
    }
  }
  close $channel
}
