# Standard-cell power of juliet_cpe at TT for each run's SAIF (sta)

proc fail {message} {
  puts "POWER_STA FAIL: $message"
  exit 1
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

# TT libraries of the three flavours
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_${release}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

# Netlists, every tile copy from the one tile netlist
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {[catch {link_design -no_black_boxes juliet_cpe} linked] || !$linked} {
  fail "juliet_cpe does not link with the tile's netlist: $linked"
}
set tiles [get_cells -filter "ref_name == cpe_tile" *]
if {[llength $tiles] != $::env(POWER_TILES)} {
  fail "[llength $tiles] tile instances, expected $::env(POWER_TILES)"
}
set cells [llength [get_cells -hierarchical *]]
puts "[llength $tiles] tiles, $cells cells"

# Parasitics
# A SPEF that does not match its netlist leaves most drivers bare, so more
# than 2% of them stops the check.
if {$::env(POWER_TOP_SPEF) ne "none"} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  puts -nonewline $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > 0.02 * $cells} {
    fail "parasitics missing on too many drivers"
  }
} else {
  puts "no parasitics: pin loads only"
}

# Clocks and boundary
# The clocks let the report group the tree apart. A free-running clock pin
# takes its clock's rate, and every pin behind a clock gate its SAIF activity.
# Ideal clocks are for a netlist without a clock tree, whose unbuffered clock
# nets would give flops nanosecond clock slews.
create_clock -name core_clk -period $::env(POWER_CORE_PS) [get_ports core_clk]
create_clock -name fab_clk -period $::env(POWER_FABRIC_PS) [get_ports fab_clk]
if {$::env(POWER_CLOCKS) eq "ideal"} {
  set_clock_transition 20 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# Power of each run by group, in W
# Every SAIF names the same pins, so each one replaces the last one's activity.
foreach run $::env(POWER_RUNS) {
  puts "POWER_RUN $run"
  read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_DIR)/$run.saif
  report_activity_annotation
  report_power -digits 4
  report_power -format json -digits 6 > $::env(POWER_DIR)/$run.power.json
}
puts "POWER_DONE"
