# Timing view tables: derated checks and clock-to-output on the pins' edge rates

# write_timing_model sets the derates aside and takes every edge at the pins
# as ideal, while the level above derates only the view's delay arcs, not its
# checks. On the routed sixth pass that left the tile's inputs 20 to 42 ps
# optimistic in setup against flat timing: about 12 ps of derate, up to 20 ps
# from the edge rate at the input pin, and about 8 ps from the 19 ps edge at
# the clock pin, which slows the block's own tree. So each input's setup and
# hold are timed again with the block's derates at each pair of clock and
# input transitions, and each output's clock-to-output without derates at
# each clock transition, and the model's scalars and load tables become
# tables on those transitions. With an input delay of 0 on the ideal edge,
# the setup margin is period - uncertainty - slack and the hold margin
# -(slack + uncertainty), as the model counts them, and a first pass without
# derates at ideal edges must give back the model's own figures.
#
# view_tables LIB SDC_TEXT CLOCKS rewrites the model LIB in place, in the
# session that wrote it. CLOCKS is a list of {clock inputs outputs}, the ports
# that the model relates to each clock.

set view_clock_transitions {1.0 20.0 40.0}
set view_input_transitions {1.0 20.0 40.0 80.0 160.0}

# Against flat timing of the routed sixth pass at SS the tile's tables still
# read the inputs up to 1.8 ps optimistic in setup and 0.4 ps in hold, and the
# clock-to-output 0.4 ps in setup, so the checks carry 3 ps and the outputs
# 1 ps more.
set view_check_guard 3.0
set view_output_guard 1.0

# The earliest path's clock-to-output tables, with a guard of 1 ps, still
# read out_wsum up to 0.6 ps optimistic in hold against flat timing of
# release 1.0's route at SS (0.2 at TT, 0.1 at FF), so they carry 3 ps.
set view_output_min_guard 3.0

proc view_input_margins {clocks guard} {
  global view_uncertainty
  set margins {}
  foreach entry $clocks {
    lassign $entry clock inputs
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach {delay role} {max setup min hold} {
          set slack ""
          foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
            set slack [get_property $end slack]
          }
          if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            set margin none
          } elseif {$role eq "setup"} {
            set margin [format %.3f [expr {$period - $view_uncertainty(setup) - $slack + $guard}]]
          } else {
            set margin [format %.3f [expr {-($slack + $view_uncertainty(hold)) + $guard}]]
          }
          dict set margins [get_full_name $port] $role $edge $margin
        }
      }
    }
  }
  return $margins
}

proc view_output_arrivals {clocks {kind max}} {
  set arrivals {}
  foreach entry $clocks {
    foreach port [lindex $entry 2] {
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        # A constant output (ahb_hreadyout on the top) has no arrival, and
        # the model gives it no arc either, which the rewrite checks.
        set arrival [get_property $pin arrival_${kind}_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          dict set arrivals [get_full_name $port] $edge $arrival
        }
      }
    }
  }
  return $arrivals
}

# The constraints' uncertainty and derates, and the clocks' ports, for the
# measurements below. Sets each input's delay to 0 on the ideal edge.
proc view_setup {sdc_text clocks} {
  global view_uncertainty
  foreach role {setup hold} {
    if {![regexp "set_clock_uncertainty -$role (\\S+)" $sdc_text -> view_uncertainty($role)]} {
      error "no $role uncertainty in the view's constraints"
    }
  }
  set derates [lsearch -all -inline -regexp [split $sdc_text "\n"] {^\s*set_timing_derate }]
  if {[llength $derates] != 4} {
    error "expected 4 derates in the view's constraints, found [llength $derates]"
  }
  set inputs {}
  set clock_ports {}
  set clock_of {}
  foreach entry $clocks {
    lassign $entry clock clock_inputs clock_outputs
    set_input_delay 0 -clock $clock $clock_inputs
    lappend inputs {*}$clock_inputs
    foreach port [concat $clock_inputs $clock_outputs] {
      dict set clock_of [get_full_name $port] $clock
    }
    # Each clock is defined on the port of its name
    set source [get_ports -quiet $clock]
    if {$source eq ""} {
      error "no port $clock for the clock of that name"
    }
    lappend clock_ports $source
  }
  return [list $derates $inputs $clock_ports $clock_of]
}

proc view_no_derates {} {
  foreach derate {early late} {
    foreach kind {cell_delay net_delay} {
      set_timing_derate -$derate -$kind 1.0
    }
  }
}

# What the tables are made of, in the mode whose constraints are loaded:
# each output's latest and earliest arrival without derates at each clock
# transition (name edge -> list), and each input's derated check margins at
# each pair of clock and input transitions (name role edge -> list).
#
# FREE lists inputs that the level above bounds with set_max_delay
# -ignore_clock_latency (the top's scan inputs in the functional mode). Such
# a bound leaves out the clock's insertion inside the block, which the
# check's setup figure holds, so a view read under it is optimistic by the
# insertion (180.9 ps at SS on the seventh pass). Their setup figures are
# therefore also timed without clock latency and the larger taken, which
# reads pessimistic by the insertion where the level above times the port
# with its clock (shift mode).
proc view_measure {clocks derates inputs clock_ports {free {}}} {
  global view_clock_transitions view_input_transitions view_check_guard view_uncertainty
  view_no_derates
  set_input_transition 0 $inputs
  set arrivals(max) {}
  set arrivals(min) {}
  foreach clock_transition $view_clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach kind {max min} {
      dict for {name edges} [view_output_arrivals $clocks $kind] {
        dict for {edge arrival} $edges {
          dict lappend arrivals($kind) [list $name $edge] $arrival
        }
      }
    }
  }
  foreach derate $derates {
    uplevel #0 $derate
  }
  set margins {}
  foreach clock_transition $view_clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach input_transition $view_input_transitions {
      set_input_transition $input_transition $inputs
      dict for {name roles} [view_input_margins $clocks $view_check_guard] {
        dict for {role edges} $roles {
          dict for {edge margin} $edges {
            dict lappend margins [list $name $role $edge] $margin
          }
        }
      }
    }
  }
  if {[llength $free] > 0} {
    # The setup figure without clock latency is the bound less the slack,
    # with no uncertainty, which the level above takes off alike either way
    set period [get_property [get_clocks [lindex $clocks 0 0]] period]
    set uncertainty $view_uncertainty(setup)
    set view_uncertainty(setup) 0.0
    set_clock_uncertainty -setup 0 [all_clocks]
    set_max_delay $period -ignore_clock_latency -from $free
    set free_clocks [list [list [lindex $clocks 0 0] $free {}]]
    set free_margins {}
    foreach clock_transition $view_clock_transitions {
      set_input_transition $clock_transition $clock_ports
      foreach input_transition $view_input_transitions {
        set_input_transition $input_transition $inputs
        dict for {name roles} [view_input_margins $free_clocks $view_check_guard] {
          foreach edge {rise fall} {
            dict lappend free_margins [list $name setup $edge] [dict get $roles setup $edge]
          }
        }
      }
    }
    set raised 0
    dict for {key values} $free_margins {
      if {![dict exists $margins $key]} {
        error "[join $key " "] is timed without clock latency only"
      }
      set worse [view_worse_margins [dict get $margins $key] $values]
      if {$worse ne [dict get $margins $key]} {
        incr raised
      }
      dict set margins $key $worse
    }
    puts "setup figures also timed without clock latency: [dict size $free_margins], $raised raised"
    unset_path_exceptions -from $free
    set view_uncertainty(setup) $uncertainty
    set_clock_uncertainty -setup $uncertainty [all_clocks]
  }
  return [dict create max_arrivals $arrivals(max) min_arrivals $arrivals(min) margins $margins]
}

# A session of another mode of the same corner writes its measurements to a
# file, which the model's session then folds in (view_tables ... OTHER).
proc view_measure_mode {file sdc_text clocks} {
  lassign [view_setup $sdc_text $clocks] derates inputs clock_ports
  set measured [view_measure $clocks $derates $inputs $clock_ports]
  set channel [open $file.[pid] w]
  puts $channel $measured
  close $channel
  file rename -force $file.[pid] $file
  puts "measured [dict size [dict get $measured margins]] checks and [dict size [dict get $measured max_arrivals]] outputs for $file"
}

# The worse of two lists of margins: the larger margin, for setup and for
# hold alike. A list of only "none" (not timed in that mode) gives way.
proc view_worse_margins {ours theirs} {
  if {[llength [lsearch -all -exact $theirs none]] == [llength $theirs]} {
    return $ours
  }
  if {[llength [lsearch -all -exact $ours none]] == [llength $ours]} {
    return $theirs
  }
  if {"none" in $ours || "none" in $theirs || [llength $ours] != [llength $theirs]} {
    error "margins timed at some transitions only ($ours; $theirs)"
  }
  return [lmap a $ours b $theirs {expr {max($a, $b)}}]
}

# view_tables LIB SDC_TEXT CLOCKS CONDITION ?OTHER? ?FREE?
# CONDITION names an input of the block on which the latest and earliest
# clock-to-output arcs are told apart (below). OTHER is a file that
# view_measure_mode wrote in another mode's session: its margins and arrivals
# are folded in, the worse of the two each time. FREE: see view_measure.
proc view_tables {lib sdc_text clocks condition {other ""} {free {}}} {
  global view_uncertainty view_clock_transitions view_input_transitions view_check_guard view_output_guard \
    view_output_min_guard
  lassign [view_setup $sdc_text $clocks] derates inputs clock_ports clock_of
  if {![dict exists $clock_of $condition] || [get_property [get_ports $condition] direction] ne "input"} {
    error "the arcs' condition $condition is not an input timed here"
  }

  # Model's conditions: no derates, ideal edges
  view_no_derates
  set_input_transition 0 [concat $inputs $clock_ports]
  set model_margins [view_input_margins $clocks 0.0]
  set ideal_arrivals [view_output_arrivals $clocks]

  set measured [view_measure $clocks $derates $inputs $clock_ports $free]
  set margins [dict get $measured margins]
  set max_arrivals [dict get $measured max_arrivals]
  set min_arrivals [dict get $measured min_arrivals]
  if {$other ne ""} {
    set channel [open $other]
    set theirs [read $channel]
    close $channel
    set folded 0
    dict for {key values} [dict get $theirs margins] {
      if {![dict exists $margins $key]} {
        error "[join $key " "] is timed in $other but not here"
      }
      set worse [view_worse_margins [dict get $margins $key] $values]
      if {$worse ne [dict get $margins $key]} {
        incr folded
      }
      dict set margins $key $worse
    }
    foreach {kind pick} {max_arrivals max min_arrivals min} {
      dict for {key values} [dict get $theirs $kind] {
        if {![dict exists $measured $kind $key]} {
          error "[join $key " "] has an arrival in $other but not here"
        }
        set ours [dict get $measured $kind $key]
        set worse [lmap a $ours b $values {expr {$pick eq "max" ? max($a, $b) : min($a, $b)}}]
        if {$worse ne $ours} {
          incr folded
        }
        dict set measured $kind $key $worse
      }
    }
    set max_arrivals [dict get $measured max_arrivals]
    set min_arrivals [dict get $measured min_arrivals]
    puts "folded in $other: $folded tables changed"
  }

  # Shifts of the model's load tables: the latest path with its guard added,
  # the earliest with its guard taken off
  set output_shifts {}
  set output_min_shifts {}
  dict for {key values} $max_arrivals {
    lassign $key name edge
    dict set output_shifts $key [lmap arrival $values {
      expr {$arrival - [dict get $ideal_arrivals $name $edge] + $view_output_guard}}]
  }
  dict for {key values} $min_arrivals {
    lassign $key name edge
    dict set output_min_shifts $key [lmap arrival $values {
      expr {$arrival - [dict get $ideal_arrivals $name $edge] - $view_output_min_guard}}]
  }

  # Tables in place of the model's scalars and load tables
  set channel [open $lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set clock_index [join $view_clock_transitions ", "]
  set input_index [join $view_input_transitions ", "]
  set width [llength $view_input_transitions]
  set written {}
  set model_checks {}
  set role ""
  set related ""
  set pin ""
  set output {}
  set worst_model_error 0.0
  set load_tables 0
  set kept 0
  set earliest_blocks {}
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
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (setup_rising|hold_rising|rising_edge);} $line -> found]} {
      set role [dict get {setup_rising setup hold_rising hold rising_edge output} $found]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set role ""
      set related ""
    }
    set own [expr {[dict exists $clock_of $pin] && [dict get $clock_of $pin] eq $related}]

    # Clock-to-output: each row is the load table shifted by the clock edge's
    # delay through the block's tree. The model takes the latest path, which
    # serves setup. The earliest is sooner: the pins' capacitance ranges and
    # the faster edges that follow give the tile's out_wsum 18 ps less at SS
    # without derates, so a hold check above read it that much optimistic.
    # The earliest path gets tables of its own (below).
    if {$role eq "output" && $own
        && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{} $line -> indent table]} {
      if {![dict exists $output_shifts [list $pin rise]] || ![dict exists $output_shifts [list $pin fall]]} {
        error "the model has a clock-to-output arc at $pin, which has no arrival here"
      }
      set index_line [lindex $lines [expr {$number + 1}]]
      set values_line [lindex $lines [expr {$number + 2}]]
      if {![regexp {values\("([^"]+)"\)} $values_line -> values]} {
        error "unparsed $table at $pin: $values_line"
      }
      set values [split [string map {" " ""} $values] ,]
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      foreach {kind shift_table} {latest output_shifts earliest output_min_shifts} {
        if {[string match cell_* $table]} {
          set shifts [dict get [set $shift_table] [list $pin $edge]]
        } else {
          set shifts [lrepeat [llength $view_clock_transitions] 0.0]
        }
        set rows [lmap shift $shifts {
          join [lmap value $values {format %.3f [expr {$value + $shift}]}] ", "
        }]
        set block [list "${indent}${table}(clock_load) \{" \
          "${indent}  index_1(\"$clock_index\");" "[string map {index_1 index_2} $index_line]" \
          "${indent}  values(\"[join $rows "\", \\\n${indent}         \""]\");" "${indent}\}"]
        if {$kind eq "latest"} {
          lappend output {*}$block
        } else {
          dict lappend earliest_blocks $pin {*}$block
        }
      }
      incr load_tables
      incr number 3
      continue
    }

    if {$role ni {setup hold} || ![regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
      lappend output $line
      continue
    }
    set key [list $pin $role $edge]
    dict set model_checks $key 1
    if {![dict exists $margins $key] || !$own} {
      # An input left out of CLOCKS, or checked against another clock,
      # keeps the model's figure
      lappend output $line
      incr kept
      continue
    }
    if {"none" in [dict get $margins $key]} {
      error "the model has a $edge $role check at $pin that the inputs' timing did not cover"
    }
    if {![regexp {values\("([-0-9.eE+]+)"\)} [lindex $lines [expr {$number + 1}]] -> scalar]} {
      error "unparsed $role value at $pin: [lindex $lines [expr {$number + 1}]]"
    }
    set error [expr {abs($scalar - [dict get $model_margins $pin $role $edge])}]
    set worst_model_error [expr {max($worst_model_error, $error)}]
    set values [dict get $margins $key]
    set rows {}
    for {set row 0} {$row < [llength $view_clock_transitions]} {incr row} {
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
    if {![dict exists $model_checks $key]} {
      error "[join $key " "] is timed here but the model has no check for it"
    }
    if {![dict exists $written $key]} {
      continue
    }
    incr tables
  }
  if {$worst_model_error > 0.5} {
    error [format "the margins without derates differ from the model's by up to %.2f ps" $worst_model_error]
  }
  # Latest and earliest clock-to-output
  # Liberty has one table of each kind for an arc, and OpenSTA keeps a
  # second arc between the same pins only when a 'when' condition tells the
  # two apart. So each clock-to-output arc is written twice, on CONDITION
  # and on its negation, the first with the latest path's tables and the
  # second with the earliest path's. While CONDITION is not held constant,
  # both arcs stand, and the timer takes the later for setup and the earlier
  # for hold. The block's clock-to-output does not depend on CONDITION: the
  # condition is only how the file carries two tables.
  set lines $output
  set output {}
  set pin ""
  set doubled 0
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    }
    if {![dict exists $earliest_blocks $pin] || ![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      lappend output $line
      continue
    }
    set group {}
    set depth 0
    for {} {$number < [llength $lines]} {incr number} {
      set line [lindex $lines $number]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        break
      }
    }
    set first_table [lsearch -regexp $group {\((clock_load)\) \{$}]
    if {[lsearch -regexp $group {timing_type : rising_edge;}] < 0 || $first_table < 0 || [lsearch -regexp $group {^\s*when :}] >= 0} {
      error "unexpected timing group at $pin: [join $group " | "]"
    }
    set header [lrange $group 1 [expr {$first_table - 1}]]
    lappend output [lindex $group 0] "${indent}  when : \"$condition\";" {*}[lrange $group 1 end] \
      [lindex $group 0] "${indent}  when : \"!$condition\";" {*}$header {*}[dict get $earliest_blocks $pin] [lindex $group end]
    dict unset earliest_blocks $pin
    incr doubled
  }
  if {[dict size $earliest_blocks] > 0} {
    error "no clock-to-output arc written for the earliest path at [dict keys $earliest_blocks]"
  }

  set channel [open $lib w]
  puts $channel [join $output "\n"]
  close $channel
  puts "clock-to-output arcs written for the latest and the earliest path, on $condition and !$condition: $doubled"
  puts [format "check tables with derates on %d clock and %d input transitions: %d, model reproduced within %.3f ps, %d scalars kept" \
    [llength $view_clock_transitions] [llength $view_input_transitions] $tables $worst_model_error $kept]
  puts "clock-to-output tables on [llength $view_clock_transitions] clock transitions: $load_tables"
  return [list $tables $load_tables]
}
