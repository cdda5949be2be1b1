`verilator_config

// Only the netlists' nets are traced. scripts/power_ratios.py gives each cell
// pin the activity of its net.
tracing_off -file "*/asap7_cells.v"
