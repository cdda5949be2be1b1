# Views and settings shared by our own stages, slow corner only

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

proc read_slow_libraries {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
  }
}

proc read_cell_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_slow_libraries
}

# Open a database of an earlier stage with its constraints and wire RC.
# Resizing avoids the platform's slow and congesting cells, the ICGs (their
# drive is chosen in RTL) and DFFHQx4, which has no scan twin.
proc open_stage {odb sdc} {
  global platform_dir
  read_db $odb
  read_slow_libraries
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}

# Cells whose outputs drive nothing
# Taps, fill and decaps have no signal output. A tie cell's output may go
# unused after repair_tie_fanout, and an output that reaches a port counts as
# loaded.
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        incr loaded
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs && !$loaded} {
      lappend dead $inst
    }
  }
  return $dead
}

proc check_dead_cells {block stage} {
  set dead [dead_cells $block]
  if {[llength $dead] == 0} {
    puts "Dead cells at $stage: none"
    return
  }
  foreach inst [lrange $dead 0 9] {
    puts "dead cell: [$inst getName] ([[$inst getMaster] getName])"
  }
  error "[llength $dead] cells at $stage drive nothing"
}
