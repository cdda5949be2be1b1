# cpe_tile port branch: its registers, their spread, and the balance of its leaves

# Registers clocked from the port branch, straight from a leaf or behind a
# clock gate that hangs from it, as a dict of leaf or gate feed to CLK pins
proc port_branch_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match port_clock_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match ICG* [$master getName]]} {
        foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
          if {[$gated isInputSignal] && [[[$gated getInst] getMaster] isSequential]} {
            dict lappend groups $inst [get_pins [[$gated getInst] getName]/CLK]
          }
        }
      } elseif {[$master isSequential]} {
        dict lappend groups $inst [get_pins [$load getName]/CLK]
      }
    }
  }
  if {[dict size $groups] == 0} {
    error "no register found on the port branch"
  }
  return $groups
}

proc port_branch_mean {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Lowest and highest arrival over every register of the branch
proc port_branch_spread {groups} {
  set values {}
  dict for {driver pins} $groups {
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Each group's driver in turn takes the master, from those that its own cell
# may become, that brings its registers' mean nearest the median of the
# groups' means. update_parasitics is the command that brings the timer up to
# date after a swap (estimate_parasitics at global route; nothing on the
# routed tile, whose parasitics come from extraction and stay valid for a
# swap that keeps the footprint).
proc balance_port_branch {groups candidates_of update_parasitics} {
  set db [ord::get_db]
  for {set pass 0} {$pass < 2} {incr pass} {
    eval $update_parasitics
    set means [lsort -real [lmap {driver pins} $groups {port_branch_mean $pins}]]
    set target [lindex $means [expr {[llength $means] / 2}]]
    dict for {driver pins} $groups {
      set best [[$driver getMaster] getName]
      set best_error [expr {abs([port_branch_mean $pins] - $target)}]
      foreach name [{*}$candidates_of $driver] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} continue
        set before [[$driver getMaster] getName]
        $driver swapMaster $master
        eval $update_parasitics
        set error [expr {abs([port_branch_mean $pins] - $target)}]
        if {$error < $best_error - 0.05} {
          set best $name
          set best_error $error
        }
        $driver swapMaster [$db findMaster $before]
      }
      $driver swapMaster [$db findMaster $best]
    }
    eval $update_parasitics
    lassign [port_branch_spread $groups] low high count
    puts [format "port branch: %d registers %.1f to %.1f ps (spread %.1f ps) against %.1f ps, pass %d" \
      $count $low $high [expr {$high - $low}] $target $pass]
  }
}

# The same buffer in the three Vt flavours
proc vt_flavours {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> cell]} {
    return {}
  }
  return [list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_SL]
}
