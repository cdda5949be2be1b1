# cpe_tile functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Distribution from the top's input registers. Their clock-to-output is about
# 70 ps at SS, the buffered M6/M7 run of up to 535.7 um to the farthest tile
# takes up to 300 ps there, and the derates of the data path and of the clock
# paths that the two sides do not share add about 57 ps, so the top keeps 450
# ps and the tile the rest of the cycle, 23 ps of it for the route's detour.
# The tile's side is a pin-to-register path with no logic. The hold budget of
# 60 ps is taken from flat timing of release 1.0 at FF, where the earliest
# distributed bit reached a tile 66.1 ps after that tile's mean clock arrival
# (in_data 98.9 ps). With 30 ps, the tile put a hold buffer behind every
# in_data pin, and one of them held the worst flat setup path.
set distributed [get_ports {core_rst_n in_data[*] cfg_cos[*] cfg_sin[*] cfg_penalty[*] cfg_enable}]
set_input_delay {*}$outside -max 450 $distributed
set_input_delay {*}$outside -min 60 $distributed

# in_valid leaves the top's valid register in the band, which also loads the
# band's own valid pipeline, so it is given 20 ps more on the same wire.
set_input_delay {*}$outside -max 470 [get_ports in_valid]
set_input_delay {*}$outside -min 60 [get_ports in_valid]

# Return of the window sums over up to 410 um (about 220 ps at SS, with
# derate and detour up to 300 ps) into the top's return register, whose setup
# is about 30 ps.
set_output_delay {*}$outside -max 330 [get_ports {out_wsum[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_wsum[*]}]

# scan ports, timed with the functional budgets since capture runs at speed
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
