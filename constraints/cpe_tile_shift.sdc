# cpe_tile scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chains run straight between the tile and the top's scan pins. The tester's
# 2000 ps at the top and up to about 400 ps of wire across the top give the
# tile 2400 ps each way. Hold is taken with no credit for that wire.
set_input_delay {*}$outside -max 2400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set distributed [get_ports {core_rst_n in_valid in_data[*] cfg_cos[*] cfg_sin[*] cfg_penalty[*] cfg_enable}]
set_input_delay {*}$outside -max 470 $distributed
set_input_delay {*}$outside -min 60 $distributed
set_output_delay {*}$outside -max 330 [get_ports {out_wsum[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_wsum[*]}]
