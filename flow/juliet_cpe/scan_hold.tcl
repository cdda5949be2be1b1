# Hold budgets for repair in the functional session: scan and sample inputs

# The functional constraints take the scan inputs without a hold check, and
# the chains' first flops then missed hold in shift mode by up to 50 ps. The
# flow gives them the shift mode's budget of 0 ps at the registers' mean
# clock arrival, the last chain from fab_clk as well, so that hold repair covers them.
set scan_inputs [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from $scan_inputs
set fabric_scan_in [get_ports "scan_in\[[expr {[llength $scan_inputs] - 1}]\]"]
set_input_delay {*}[at_mean_arrival fab_clk] 0 -add_delay $fabric_scan_in

# Sample inputs
# Flat timing takes the mean clock arrival over the registers of both levels,
# and on the routed sixth pass at FF that was 13.7 ps earlier than the mean
# over the top's own (391.9 against 405.6 ps), so the top's own timing read
# +4.6 ps of hold on in_data where flat timing read -2.7 ps. Repair counts
# these inputs' hold from 15 ps before the top's mean.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {core_rst_n in_valid in_data[*]}]
