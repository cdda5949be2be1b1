# juliet_cpe functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Case analysis: scan_en is held low in functional mode, so every scan flop
# takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# samples and core reset
set sample_inputs [get_ports {core_rst_n in_valid in_data[*]}]
set sample_outputs [get_ports {out_valid out_data[*] out_phase[*]}]
set_input_delay {*}$core -max 356 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 356 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# AHB-Lite and fabric reset
set bus_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# Scan ports
# scan_en is 0 in this mode, so no scan flop takes scan_in and scan_out only
# follows the state of a chain's last flop. The chains are used and timed in
# shift mode. Here the ports are bounded like asynchronous pins, without clock
# latency and without a hold check, to two core periods: the feed-through from
# the north-east tile to the west edge is about 700 um long.
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_input_delay {*}$core 0 $scan_ports_in
set_output_delay {*}$core 0 $scan_ports_out
set_max_delay 1777.8 -ignore_clock_latency -from $scan_ports_in
set_max_delay 1777.8 -ignore_clock_latency -to $scan_ports_out
set_false_path -hold -from $scan_ports_in
set_false_path -hold -to $scan_ports_out

# Crossings between core_clk and fab_clk
# The clocks are asynchronous. Every crossing is a request or acknowledge
# into a two-flop synchronizer, or a configuration or phase word that holds
# still while its request is up. Each path is bounded to one core_clk period
# without clock latency, so a word has settled before the synchronized
# request loads it, and hold between the two clocks is not checked.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
