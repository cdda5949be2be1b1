# juliet-cpe top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 21

# Outline of release 2.0: sixteen tiles of 73.44 um (75.60 um if the tile's
# cells with scan exceed the plan's 2,947 um2), channels within 12 um, the band
# and the west strip, as the plan derives them
[[goal]]
figure = "die_area_um2"
max = 136500

# Near-square: the longer side at most 10% longer than the shorter
[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.10
