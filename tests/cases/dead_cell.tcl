# The dead-cell check on a netlist with one inverter that drives nothing.
# It must fail and name dead_inverter.

source flow/common/stage.tcl

read_cell_views
read_verilog tests/cases/dead_cell.v
link_design dead_cell
check_dead_cells [ord::get_db_block] "tests/cases/dead_cell.v"
