# juliet_cpe views for the chip: the Liberty of one corner, and in the slow
# corner's session the abstract LEF. CORNER is slow, fast or typ.

# One corner a session, so that the fast view keeps the fast clock-to-output
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typ TT} $corner]
set_thread_count 4

# Clock gates timed as sign-off times them (flow/common/timed_liberty.tcl)
source flow/common/timed_liberty.tcl
read_timed_libraries $process
read_liberty build/juliet_cpe/tile/cpe_tile_$corner.lib
read_db build/juliet_cpe/6_final.odb

# Constraints without set_driving_cell, which write_timing_model would count
# into every arc
set views build/handoff
file mkdir $views
set channel [open constraints/juliet_cpe_func.sdc]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
set sdc $views/juliet_cpe_$corner.view.sdc
set channel [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $channel $line
  }
}
close $channel

# The parasitics come before the constraints, whose input and output
# budgets refer to the clock's mean arrival at the registers
source $platform_dir/setRC.tcl
read_spef build/juliet_cpe/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The source latency stays with the chip's tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name juliet_cpe_$corner -cell_name juliet_cpe $views/juliet_cpe_$corner.lib

# Derated checks and clock-to-output on the pins' edge rates
# (flow/common/view_tables.tcl). The scan ports keep the model's figures,
# since the functional mode bounds them without clock latency.
source flow/common/view_tables.tcl
set core_ports [list [get_ports {core_rst_n in_valid in_data[*]}] [get_ports {out_valid out_data[*] out_phase[*]}]]
set bus_ports [list [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]]
# The latest and earliest clock-to-output arcs are told apart on in_valid, an
# input of the sample path that the chip's front end drives.
lassign [view_tables $views/juliet_cpe_$corner.lib $text [list [list core_clk {*}$core_ports] [list fab_clk {*}$bus_ports]] \
  in_valid] tables load_tables
if {$tables < 4 * 100 || $load_tables < 4 * 100} {
  error "only $tables check tables and $load_tables output tables written"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/juliet_cpe.lef
}
