# Corner libraries, link, parasitics and constraints of juliet_cpe in sta
# The caller defines fail and platform_dir.

# Cell libraries of the corner
# Every file is named, because SIMPLE_RVT_FF_nldm_211120 is a link to the
# 250407 release and a glob would read that library twice. The sequential
# libraries are copies whose clock gates pass an edge unconditionally, since
# OpenSTA drops the gates' conditional arcs (flow/common/timed_liberty.tcl).
source flow/common/timed_liberty.tcl

proc read_corner_cells {corner} {
  global platform_dir
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty [timed_sequential_liberty $vt $corner]
  }
}

# Top netlist with cpe_tile either as its netlist (flat) or as a Liberty cell
# read before, when tile_netlist is empty. Returns the tile copies.
# A cell without a Liberty view stops the link, so the netlists must be
# written without taps and fill.
proc link_top {top_netlist tile_netlist} {
  read_verilog $top_netlist
  if {$tile_netlist ne ""} {
    read_verilog $tile_netlist
  }
  if {[catch {link_design -no_black_boxes juliet_cpe} linked] || !$linked} {
    fail "juliet_cpe does not link with the tile's [expr {$tile_netlist eq "" ? "view" : "netlist"}] and the corner's cells (warnings above)"
  }

  # The top carries two scan chains for each tile and three of its own, so
  # the width of scan_in tells how many copies the netlist must hold.
  set chains [llength [get_ports -quiet {scan_in[*]}]]
  set tile_count [expr {($chains - 3) / 2}]
  if {$tile_count < 1 || $chains != 2 * $tile_count + 3} {
    fail "scan_in has $chains bits, which fits no tile count"
  }
  set leaf [expr {$tile_netlist eq ""}]
  set tiles {}
  for {set k 0} {$k < $tile_count} {incr k} {
    set tile [get_cells -quiet "g_tile\\\[$k\\\].u_tile"]
    if {$tile eq "" || [get_property $tile ref_name] ne "cpe_tile" || [$tile is_leaf] != $leaf} {
      fail "g_tile\[$k\].u_tile is not a linked copy of cpe_tile"
    }
    lappend tiles $tile
  }
  set copies [get_cells -quiet -filter "ref_name == cpe_tile" *]
  if {[llength $copies] != $tile_count} {
    fail "the top holds [llength $copies] copies of cpe_tile, its scan ports $tile_count"
  }
  return $tiles
}

# Parasitics of the top, and the tile's own in every copy of tiles
proc read_parasitics {top_spef tile_spef tiles} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
  }

  # A driver without loads (an unused input, a dead inverter) has no net to
  # extract, so only loaded drivers count.
  set missing {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set bucket [expr {$partly eq "" ? "missing" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        incr loads [[$connected next] is_load]
      }
      $connected finish
      if {$loads || $bucket eq "partial"} {
        lappend $bucket $name
      }
    }
  }
  if {[llength $missing] || [llength $partial]} {
    fail "[llength $missing] loaded drivers have no parasitics and [llength $partial] only some ([lrange [concat $missing $partial] 0 4])"
  }
}

# Constraints, with clocks propagated through the built trees
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Port budgets count from the register that sign-off takes, nearest the mean
# clock arrival over the top's own registers. A session with the tiles'
# views sees no other registers and writes its choice to a file.
proc write_reference {reference_file} {
  set lines {}
  foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $chosen ,] clock label
    puts "port budgets of $clock from $label"
    lappend lines [list $clock $label]
  }
  if {[llength $lines] == 0} {
    fail "the constraints chose no register for the port budgets"
  }
  set channel [open $reference_file.[pid] w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $reference_file.[pid] $reference_file
}

# A flat session also sees the tiles' registers, so it reads a copy of the
# constraints in which scripts/top_reference.tcl takes the register from
# that file and leaves the blocks' registers out of the mean it prints.
proc read_constraints_with_reference {sdc sdc_copy blocks reference_file} {
  set ::top_reference_blocks $blocks
  set ::top_reference_file $reference_file
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set copy {}
  set hooked 0
  foreach line $lines {
    lappend copy $line
    if {[regexp {^\s*source /opt/signoff/sdc.tcl\s*$} $line]} {
      lappend copy "source scripts/top_reference.tcl"
      incr hooked
    }
  }
  if {$hooked != 1} {
    fail "$sdc sources the sign-off helper $hooked times, once expected"
  }
  set channel [open $sdc_copy w]
  puts $channel [join $copy "\n"]
  close $channel
  read_constraints $sdc_copy
}

# With scan_en held at 1, OpenSTA passes no rising edge through an ICG, and
# every register behind a clock gate would go untimed in shift mode. The case
# is moved from the port to the scan flops, so the gates' test pins stay free
# and their clocks pass as they do on silicon while the chains shift.
proc free_clock_gates {} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "1"} {
    return
  }
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
  puts "scan_en held at 1 on [llength $scan_enables] scan flops, clock gates' SE left free"
}
