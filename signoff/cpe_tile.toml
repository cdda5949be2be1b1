include = "signoff/cpe_tile.limits.toml"
name = "cpe_tile"
design = "designs/cpe_tile.json"

[files]
synth = "build/cpe_tile/orfs/results/asap7/cpe_tile/base/1_2_yosys.v"
odb = "build/cpe_tile/6_final.odb"
gds = "build/cpe_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after global placement"

[[timing.port]]
name = ["in_data*", "cfg_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.06, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.03, 0.45]

[[timing.port]]
name = ["in_valid"]
modes = ["func"]
input_ns = [0.06, 0.47]

[[timing.port]]
name = ["out_wsum*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["in_*", "cfg_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.06, 0.47]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hand-off views committed for a chip team (handoff/README.rst)
[[rebuilt]]
committed = "handoff/cpe_tile_*.lib"
built = "build/juliet_cpe/tile/cpe_tile_*.lib"

[[rebuilt]]
committed = "handoff/cpe_tile.lef"
built = "build/juliet_cpe/tile/cpe_tile.lef"

[[rebuilt]]
committed = "handoff/cpe_tile.v.gz"
built = "build/handoff/cpe_tile.v.gz"
