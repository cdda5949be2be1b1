# cpe_tile views for the top: the Liberty of one corner, and in the slow
# corner's session the abstract LEF. ABSTRACT_SOURCE names the tile database,
# ABSTRACT_SPEF its parasitics, and CORNER is slow, fast or typ.
#
# With MODE=shift the session only measures the tables' figures under the
# shift mode's constraints, into cpe_tile_CORNER_shift.dict, and the
# functional session of the same corner, which writes the view, folds them
# in: the scan paths' clock gates and muxes are timed differently in the two
# modes, and the seventh pass's view, written from the functional mode
# alone, read scan_in hold up to 9.4 ps and scan_out setup up to 13.0 ps
# optimistic in shift at FF.

# With several corners loaded, every view gets the slow clock-to-output,
# which hides hold misses at the top, so each corner has a session of its own.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typ TT} $corner]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  error "MODE $mode: func or shift"
}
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
set channel [open constraints/cpe_tile_$mode.sdc]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
set sdc $views/cpe_tile_$corner[expr {$mode eq "func" ? "" : "_$mode"}].sdc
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

# Derated checks and clock-to-output on the pins' edge rates
# (flow/common/view_tables.tcl)
source flow/common/view_tables.tcl
set inputs [get_ports -quiet {core_rst_n in_valid in_data[*] cfg_cos[*] cfg_sin[*] cfg_penalty[*] cfg_enable scan_in[*]}]
set outputs [get_ports -quiet {out_wsum[*] scan_out[*]}]
if {[llength $inputs] < 150 || [llength $outputs] < 18} {
  error "only [llength $inputs] inputs and [llength $outputs] outputs to time"
}
set shift_figures $views/cpe_tile_${corner}_shift.dict
if {$mode eq "shift"} {
  view_measure_mode $shift_figures $text [list [list core_clk $inputs $outputs]]
  exit 0
}
if {![file exists $shift_figures]} {
  error "$shift_figures is missing: the shift mode's session of this corner runs first"
}
write_timing_model -library_name cpe_tile_$corner -cell_name cpe_tile $views/cpe_tile_$corner.lib

# The latest and earliest clock-to-output arcs are told apart on in_valid,
# which the top drives from its valid register in every mode. The top bounds
# its scan inputs without clock latency in the functional mode, so the
# tile's scan_in setup figures are also timed so.
lassign [view_tables $views/cpe_tile_$corner.lib $text [list [list core_clk $inputs $outputs]] in_valid $shift_figures \
  [get_ports {scan_in[*]}]] tables load_tables
if {$tables < 4 * 150 || $load_tables < 4 * 18} {
  error "only $tables check tables and $load_tables output tables written"
}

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
