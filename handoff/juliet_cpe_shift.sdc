# juliet_cpe scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Case analysis: scan_en is held high while the chains shift, and it also
# opens every clock gate through its test pin.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tiles' timing views carry no transition limit on their pins, so the
# cells' own 320 ps is set for the whole design. Without it, a wire over a
# tile to the mirrored top row's pins was left unbuffered (1.46 ns at a
# cfg_cos pin in a trial global route).
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Scan ports, 2000 ps each way for the tester. The last chain is the top's
# fab_clk chain, the rest are core_clk.
set chains [llength [get_ports {scan_in[*]}]]
set core_chains {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set fabric_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set fabric_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 2000 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# functional ports keep their functional budgets
set sample_inputs [get_ports {core_rst_n in_valid in_data[*]}]
set sample_outputs [get_ports {out_valid out_data[*] out_phase[*]}]
set_input_delay {*}$core -max 356 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 356 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs
set bus_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Crossings between core_clk and fab_clk
# The functional crossings stay in the netlist while the chains shift, so
# they keep the bound of the functional mode: one core_clk period without
# clock latency, and no hold check between the asynchronous clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
