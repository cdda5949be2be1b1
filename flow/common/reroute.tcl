# Detailed routing with a fixed number of passes, then the nets of any
# markers left are routed again from scratch

# Nets named by the router's markers, supply nets aside
proc marker_nets {report} {
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  return $nets
}

proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

proc route_and_clear {drc passes} {
  set block [ord::get_db_block]
  detailed_route -verbose 1 -droute_end_iter $passes -output_drc $drc -drc_report_iter_step 5
  for {set round 1} {$round <= 3} {incr round} {
    set nets [marker_nets $drc]
    if {[llength $nets] == 0} {
      break
    }
    puts "reroute round $round: [join $nets { }]"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "a marker names net $name, which is not in the design"
      }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -verbose 1 -droute_end_iter $passes -output_drc $drc
  }

  # Antenna diodes added here need another detailed route.
  if {[repair_antennas]} {
    detailed_route -verbose 1 -droute_end_iter $passes -output_drc $drc
  }
  puts "router markers left: [marker_count $drc]"
}
