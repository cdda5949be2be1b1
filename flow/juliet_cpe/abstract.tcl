# cpe_tile views for the top: the Liberty of one corner, and in the slow
# corner's session the abstract LEF. ABSTRACT_SOURCE names the tile database,
# ABSTRACT_SPEF its parasitics, and CORNER is slow, fast or typ.

# With several corners loaded, every view gets the slow clock-to-output,
# which hides hold misses at the top, so each corner has a session of its own.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typ TT} $corner]
set_thread_count 4

# Clock gates as flat timing reads them (flow/common/timed_liberty.tcl)
source $platform_dir/liberty_suppressions.tcl
source flow/common/timed_liberty.tcl
foreach vt {LVT RVT SLVT} {
  foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$version.lib*]
  }
  read_liberty [timed_sequential_liberty $vt $process]
}
read_db $::env(ABSTRACT_SOURCE)

# Constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps on ASAP7), which flatters hold at the top, so the drivers go.
set views build/juliet_cpe/tile
file mkdir $views
set channel [open constraints/cpe_tile_func.sdc]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
set sdc $views/cpe_tile_$corner.sdc
set channel [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $channel $line
  }
}
close $channel

# The tree builder names its buffers clkbuf_*
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $sdc
source $platform_dir/setRC.tcl

# Trials from an unrouted tile run without ABSTRACT_SPEF, on estimates
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The source latency stays with the top's tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cpe_tile_$corner -cell_name cpe_tile $views/cpe_tile_$corner.lib

# Checks and clock-to-output against the edge rates at the pins
# write_timing_model sets the derates aside and takes every edge at the pins
# as ideal, while the top derates only the view's delay arcs, not its checks.
# On the routed sixth pass that left the inputs 20 to 42 ps optimistic in
# setup against flat timing: about 12 ps of derate, up to 20 ps from the edge
# rate at the input pin, and about 8 ps from the 19 ps edge at the clock pin,
# which slows the tile's own tree. So each input's setup and hold are timed
# again here with the tile's derates at each pair of clock and input
# transitions, and each output's clock-to-output without derates at each
# clock transition, and the model's scalars and load tables become tables on
# those transitions. With an input delay of 0 on the ideal edge, the setup
# margin is period - uncertainty - slack and the hold margin -(slack +
# uncertainty), as the model counts them, and a first pass without derates at
# ideal edges must give back the model's own figures.
set period [get_property [get_clocks core_clk] period]
foreach role {setup hold} {
  if {![regexp "set_clock_uncertainty -$role (\\S+)" $text -> uncertainty($role)]} {
    error "no $role uncertainty in $sdc"
  }
}
set derates [lsearch -all -inline -regexp [split $text "\n"] {^\s*set_timing_derate }]
if {[llength $derates] != 4} {
  error "expected 4 derates in $sdc, found [llength $derates]"
}
set checked [get_ports -quiet {core_rst_n in_valid in_data[*] cfg_cos[*] cfg_sin[*] cfg_penalty[*] cfg_enable scan_in[*]}]
set outputs [get_ports -quiet {out_wsum[*] scan_out[*]}]
if {[llength $checked] < 150 || [llength $outputs] < 18} {
  error "only [llength $checked] inputs and [llength $outputs] outputs to time"
}
set clock_port [get_ports core_clk]
set_input_delay 0 -clock core_clk $checked

proc input_margins {ports} {
  global period uncertainty
  set margins {}
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {delay role} {max setup min hold} {
        set slack ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
        }
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
          set margin none
        } elseif {$role eq "setup"} {
          set margin [format %.3f [expr {$period - $uncertainty(setup) - $slack}]]
        } else {
          set margin [format %.3f [expr {-($slack + $uncertainty(hold))}]]
        }
        dict set margins [get_full_name $port] $role $edge $margin
      }
    }
  }
  return $margins
}

proc output_arrivals {ports} {
  set arrivals {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $port] has no $edge arrival"
      }
      dict set arrivals [get_full_name $port] $edge $arrival
    }
  }
  return $arrivals
}

# Model's conditions: no derates, ideal edges
foreach derate {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$derate -$kind 1.0
  }
}
set_input_transition 0 [concat $checked $clock_port]
set model_margins [input_margins $checked]
set clock_transitions {1.0 20.0 40.0}
set output_shifts {}
set ideal_arrivals [output_arrivals $outputs]
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port
  dict for {name edges} [output_arrivals $outputs] {
    dict for {edge arrival} $edges {
      dict lappend output_shifts [list $name $edge] [expr {$arrival - [dict get $ideal_arrivals $name $edge]}]
    }
  }
}

# Derated checks
foreach derate $derates {
  eval $derate
}
set input_transitions {1.0 20.0 40.0 80.0 160.0}
set margins {}
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port
  foreach input_transition $input_transitions {
    set_input_transition $input_transition $checked
    dict for {name roles} [input_margins $checked] {
      dict for {role edges} $roles {
        dict for {edge margin} $edges {
          dict lappend margins [list $name $role $edge] $margin
        }
      }
    }
  }
}

# Tables in place of the model's scalars and load tables
set channel [open $views/cpe_tile_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set clock_index [join $clock_transitions ", "]
set input_index [join $input_transitions ", "]
set written {}
set role ""
set pin ""
set output {}
set worst_model_error 0.0
set load_tables 0
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend output "${indent}lu_table_template(check_transitions) \{" \
      "${indent}  variable_1 : related_pin_transition;" \
      "${indent}  variable_2 : constrained_pin_transition;" \
      "${indent}  index_1(\"$clock_index\");" "${indent}  index_2(\"$input_index\");" "${indent}\}"
    set template_line [lindex $lines [expr {$number + 2}]]
    if {![regexp {index_1\("([^"]+)"\)} $template_line -> load_index]} {
      error "unparsed load index: $template_line"
    }
    lappend output "${indent}lu_table_template(clock_load) \{" \
      "${indent}  variable_1 : input_net_transition;" \
      "${indent}  variable_2 : total_output_net_capacitance;" \
      "${indent}  index_1(\"$clock_index\");" "${indent}  index_2(\"$load_index\");" "${indent}\}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing_type : (setup_rising|hold_rising|rising_edge);} $line -> found]} {
    set role [dict get {setup_rising setup hold_rising hold rising_edge output} $found]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set role ""
  }

  # Clock-to-output: each row is the load table shifted by the clock edge's
  # delay through the tile's tree
  if {$role eq "output" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{} $line -> indent table]} {
    set index_line [lindex $lines [expr {$number + 1}]]
    set values_line [lindex $lines [expr {$number + 2}]]
    if {![regexp {values\("([^"]+)"\)} $values_line -> values]} {
      error "unparsed $table at $pin: $values_line"
    }
    set values [split [string map {" " ""} $values] ,]
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    if {[string match cell_* $table]} {
      if {![dict exists $output_shifts [list $pin $edge]]} {
        error "no clock-to-output shifts at $pin"
      }
      set shifts [dict get $output_shifts [list $pin $edge]]
    } else {
      set shifts [lrepeat [llength $clock_transitions] 0.0]
    }
    set rows [lmap shift $shifts {
      join [lmap value $values {format %.3f [expr {$value + $shift}]}] ", "
    }]
    lappend output "${indent}${table}(clock_load) \{" \
      "${indent}  index_1(\"$clock_index\");" "[string map {index_1 index_2} $index_line]" \
      "${indent}  values(\"[join $rows "\", \\\n${indent}         \""]\");" "${indent}\}"
    incr load_tables
    incr number 3
    continue
  }

  if {$role ni {setup hold} || ![regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    lappend output $line
    continue
  }
  set key [list $pin $role $edge]
  if {![dict exists $margins $key] || "none" in [dict get $margins $key]} {
    error "the model has a $edge $role check at $pin that the inputs' timing did not cover"
  }
  if {![regexp {values\("([-0-9.eE+]+)"\)} [lindex $lines [expr {$number + 1}]] -> scalar]} {
    error "unparsed $role value at $pin: [lindex $lines [expr {$number + 1}]]"
  }
  set error [expr {abs($scalar - [dict get $model_margins $pin $role $edge])}]
  set worst_model_error [expr {max($worst_model_error, $error)}]
  set values [dict get $margins $key]
  set width [llength $input_transitions]
  set rows {}
  for {set row 0} {$row < [llength $clock_transitions]} {incr row} {
    lappend rows [join [lrange $values [expr {$row * $width}] [expr {$row * $width + $width - 1}]] ", "]
  }
  lappend output "${indent}${edge}_constraint(check_transitions) \{" \
    "${indent}  index_1(\"$clock_index\");" "${indent}  index_2(\"$input_index\");" \
    "${indent}  values(\"[join $rows "\", \\\n${indent}         \""]\");" "${indent}\}"
  dict set written $key 1
  incr number 2
}

# Every timed check must have replaced a scalar, and the first pass must
# agree with the model, or the margins are not the model's.
set tables 0
dict for {key values} $margins {
  if {"none" in $values} {
    if {[llength [lsearch -all -exact $values none]] != [llength $values]} {
      error "[join $key " "] is timed at some transitions only ($values)"
    }
    continue
  }
  if {![dict exists $written $key]} {
    error "[join $key " "] is timed here but the model has no check for it"
  }
  incr tables
}
if {$tables < 4 * 150 || $load_tables < 4 * 18} {
  error "only $tables check tables and $load_tables output tables written"
}
if {$worst_model_error > 0.5} {
  error [format "the margins without derates differ from the model's by up to %.2f ps" $worst_model_error]
}
set channel [open $views/cpe_tile_$corner.lib w]
puts $channel [join $output "\n"]
close $channel
puts [format "check tables with derates on %d clock and %d input transitions: %d, model reproduced within %.3f ps" \
  [llength $clock_transitions] [llength $input_transitions] $tables $worst_model_error]
puts "clock-to-output tables on [llength $clock_transitions] clock transitions: $load_tables"

# Input transition limit
# The model's setup and hold figures are scalars, taken with the inputs
# driven ideally, so a slow edge at a pin would be timed as a fast one and
# the top's repair would leave long wires to the pins unbuffered. Each signal
# input gets a limit, which the top's repair and sign-off then hold.
set limit 160.0
set channel [open $views/cpe_tile_$corner.lib]
set lines [split [read $channel] "\n"]
close $channel
set limited 0
set pin ""
set channel [open $views/cpe_tile_$corner.lib w]
foreach line $lines {
  puts $channel $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {"" VDD VSS}} {
    puts $channel "${indent}max_transition : $limit;"
    incr limited
  }
  if {![regexp {^\s*pin\(} $line]} {
    set pin ""
  }
}
close $channel
if {$limited < 100} {
  error "only $limited input pins were given a transition limit"
}
puts "input pins with a transition limit of $limit ps: $limited"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cpe_tile.lef
}
