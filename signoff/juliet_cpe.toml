include = "signoff/juliet_cpe.limits.toml"
name = "juliet_cpe"
design = "design.json"

[files]
synth = "build/juliet_cpe/orfs/results/asap7/juliet_cpe/base/1_2_yosys.v"
odb = "build/juliet_cpe/6_final.odb"
gds = "build/juliet_cpe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/juliet_cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/juliet_cpe_shift.sdc"]

# The tile's views are written from its routed database, the Liberty one
# corner to a session.
[[macro]]
name = "cpe_tile"
lef = "build/juliet_cpe/tile/cpe_tile.lef"
gds = "build/cpe_tile/6_final.gds"
lib = { slow = "build/juliet_cpe/tile/cpe_tile_slow.lib", typical = "build/juliet_cpe/tile/cpe_tile_typ.lib", fast = "build/juliet_cpe/tile/cpe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's chains by location after global placement; the tiles' chains go straight between their scan ports and the top's"

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_en is 0 in func mode, so no scan flop takes scan_in; the chains are timed in shift mode"

[[timing.port]]
name = ["fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["in_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["ahb_*", "fab_rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# A zero-wait slave with no error response
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block answers every transfer in its data phase with OKAY, so HREADYOUT is tied to 1 and HRESP to OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a zero-wait slave tells a transfer from IDLE or BUSY by HTRANS[1] alone"

# Crossings between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["apply_acknowledge", "apply_request", "u_phase_readout.acknowledge", "u_phase_readout.request",
        "u_reset_notice.notice", "u_reset_notice.echo"]
reason = "request and acknowledge of the apply and phase readout handshakes, and the fabric reset notice and its echo, each through a two-flop cpe_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "u_regs.fab_reset_pin_n"]
reason = "each domain's registered reset reaches the other domain only through a two-flop cpe_sync"

[[crossing]]
scheme = "static"
from = ["u_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the fabric chain, whichever register block flop the stitching by location puts there, drives its scan_out bit, which carries data only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_penalty[*].penalty_half", "transfer_estimator_enable", "transfer_mask", "u_regs.g_coef[*].transfer_word"]
reason = "the transfer word is held stable while the apply request or acknowledge is up, and the core loads its copies only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_phase_readout.held_phase"]
reason = "the held phase is stable while the readout request or acknowledge is up, and the fabric loads it only on the synchronized acknowledge"

# The gate bench: the same testbench with a monitor bound into every clock gate,
# which checks each stage's gated clock edges against the valid pattern. The main
# bench may not reach inside the design, so this check has a bench of its own. It
# runs every test, tile_mask with fab_clk at another period and phase.
[[extra_bench]]
top = "juliet_cpe_gate_tb"
files = ["tb/juliet_cpe_gate_table.sv", "tb/juliet_cpe_tb.sv", "tb/juliet_cpe_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=half_load",
  "+test=idle",
  "+test=bursts",
  "+test=phase_ramp",
  "+test=extremes",
  "+test=config_apply",
  "+test=tile_mask +fab_period_ns=1.7 +fab_phase_ns=0.55",
  "+test=core_reset",
  "+test=fab_reset",
  "+test=both_resets",
  "+test=ahb_access",
]

# Hand-off views committed for a chip team (handoff/README.rst)
[[rebuilt]]
committed = "handoff/juliet_cpe_*.lib"
built = "build/handoff/juliet_cpe_*.lib"

[[rebuilt]]
committed = "handoff/juliet_cpe.lef"
built = "build/handoff/juliet_cpe.lef"

[[rebuilt]]
committed = "handoff/juliet_cpe_func.sdc"
built = "build/handoff/juliet_cpe_func.sdc"

[[rebuilt]]
committed = "handoff/juliet_cpe_shift.sdc"
built = "build/handoff/juliet_cpe_shift.sdc"

[[rebuilt]]
committed = "handoff/juliet_cpe.v.gz"
built = "build/handoff/juliet_cpe.v.gz"
