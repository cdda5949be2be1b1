Release 2.0, closing pass
=========================

The closing pass mends three of the second pass's sign-off misses of the top
at their causes: one clock pin's slew, the port skew of the out_phase
registers and hold at FF in the delay line. Its stage, ``close.tcl``, runs
after the second pass's Vt swaps, on the same placement and route
(synthesis at 4025b29); ``eco.tcl`` then runs a second time on its route.
The whole chain from the finished database was run by ``make`` at 987ec4d,
and the tile was built again by ``make`` from the final constraints with the
same figures. RTL, constraints and the tile's layout did not change.

Causes
------

The second pass's sign-off run (*Release 2.0, second pass*) and sessions on
its final database and SPEF, one corner loaded at a time, gave these causes.

- Clock slew at ``u_argmin.key[239]`` (104.0 ps at TT against 60). The
  band's stock tree had clustered this register on leaf 69, with two
  registers of ``u_config`` 66 um to its west, and the crossing balance of the
  clock tree stage (``flow/juliet_cpe/crossing_balance.tcl``) then found it
  late and moved it up to the net ahead of that leaf, whose driver
  (``clkbuf_3_0_0_core_clk_band_regs``) stands 117 um away. Its clock pin's
  slew read 113.2 ps at SS; the next worst register read 52.7 ps. It was
  the only unit that the crossing balance moved up.
- Port skew at SS (48.7 ps against 44.4). The six out_phase registers sit
  behind the derotator's own clock gate, on a branch of the stock tree that
  came 49.2 ps before the mean of the core_clk registers (late arrival less
  the derate of 1.05; sign-off read 48.7 ps). The stock tree balances gated
  branches coarsely, and no stage of the flow held port registers to their
  mean.
- Hold at FF (-2.1 ps, ``g_port_lane[3].lane_data[19]`` to stage 2 of the
  delay line). The capturing stage's branch passes four delay buffers that
  the stock tree added and arrived 77 ps after the launching register's at
  FF; the data path is one inverter and a buffer. Stages 2 and 4 of lanes 3
  and 0 held 27 endpoints under 4 ps, and no stage repaired hold with cells
  after the detailed route (``eco.tcl`` swaps Vt only).

Stage
-----

``close.tcl`` reads the finished database after the Vt swaps (6_eco.odb)
and its SPEF:

- a register whose clock pin's slew at SS is over 50 ps moves to the nearest
  leaf net of the same clock (same gate or none) whose arrival lies within
  12 ps of its own: ``key[239]`` to leaf 68, 6.2 um away, beside
  ``key[238]`` and ``key[240]`` (arrival 550.9 to 560.5 ps at SS);
- a port register more than 36 ps before its clock's mean gets BUFx2 clock
  buffers ahead of its gate's clock pin until the stage's estimate puts it
  no more than 26 ps early: two buffers for the out_phase gate;
- each endpoint under 4 ps of hold slack at FF with at least 40 ps of setup
  slack at SS gets a BUFx2 at its pin: 27 buffers, 9.3 to 19.8 ps of hold
  after, setup 653.7 to 705.6 ps.

The 29 cells were legalised with every other cell locked (largest move
1.6 um). A detailed route of only the touched nets on the routed database,
tried first by hand, reached 892 and 838 markers in its first two passes and
then stopped on DRT-1231 (a pin without an access point, on a net that no
edit had touched), so the stage takes off every signal and clock wire and
routes the whole top again from the guides, those of the 59 touched nets
made new: 9,937 markers after the first pass, 0 after the eighth, 61 minutes
at 12 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - after the second pass's Vt swaps (6_eco.odb, its SPEF)
     - -9.0 (TNS -50.3)
     - -2.1
   * - after the edits, new nets without parasitics
     - -9.0 (TNS -38.1)
     - +4.5
   * - closing route, extracted
     - -20.8 (TNS -91.5)
     - -4.5 (into out_phase[2])
   * - ``eco.tcl`` again: 125 SLVT swaps, 3 RVT swaps for hold
     - -8.8 (TNS -16.2)
     - +0.9
   * - sign-off with the tiles' views
     - -8.8 (2 endpoints)
     - met
   * - flat timing
     - -7.2 (TNS -32.7)
     - +0.9

The route moved setup by 11.8 ps and hold by 9 ps: the two clock buffers
ahead of the out_phase gate carried no parasitics in the stage's estimate
and delayed those registers by more than it read, which cost hold into
out_phase[2]. The second Vt round took both back; the worst hold path is
now stage 2 of lane 3 again (+0.9 ps at FF in sign-off's corner session and
flat), with no cell added. The out_phase registers now stand 5.1 ps before
the mean at SS in that session, and the worst register clock pin's slew is
43.0 ps at TT (``u_derotator.g_lane[3].u_output_gate.enable``; key[239]
16.6 ps).

The top has 39,627 cells of its own (29 more than the second pass) and
409,499 with its tiles.

Sign-off
--------

The tile's run was made again by ``make signoff-tile`` on the final RTL and
constraints, after the tile's rebuild (``signoff run signoff/cpe_tile.toml
--record -j 4``, output in runs/signoff_2_0_closing_cpe_tile.txt): SIGNOFF
PASS with 28 checks, setup +8.9 ps at SS and hold +4.9 ps at FF, and
runs/signoff.csv kept the tile's figures.

The top's run, ``signoff run signoff/juliet_cpe.toml --record -j 12`` on the
build of 987ec4d with the hand-off views of that build (output in
runs/signoff_2_0_closing_juliet_cpe.txt), ended SIGNOFF FAIL with 28 checks
passed and slack and clocks failed::

   fail setup/func/SS: -0.008835 ns (at least 0), u_config.g_penalty[0].penalty_half[8]$_SDFF_PP0_/QN to g_tile[15].u_tile/cfg_penalty[8]; 2 of 10446 endpoints miss, by 0.01619 ns in all
   fail pending/hold/func/FF: nothing fails under the pending row juliet_cpe:slack:hold/func/FF: remove the row
   fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row juliet_cpe:clocks:port_skew/func/SS/core_clk: remove the row
   fail pending/slew/func/TT: nothing fails under the pending row juliet_cpe:clocks:slew/func/TT: remove the row

and the same for the shift mode's hold and slew rows. The three misses that
this pass mends were met::

   hold/func/FF and hold/shift/FF: +0.000917 ns, g_port_lane[3].lane_data[18] to g_stage[2].g_lane[3].lane_data[18]
   port_skew/func/SS/core_clk: 0.027067 ns (at most 0.044445), g_port_lane[0].lane_data[7] at 0.5, mean 0.527; 0 of 201 port registers over
   slew/func/TT: 43.003 ps (at most 60), u_derotator.g_lane[3].u_output_gate.enable; 0 of 3912 pins over

The five rows were then taken out of signoff/pending, and ``signoff run
signoff/juliet_cpe.toml --only slack,clocks -j 6 --out
build/signoff/close_pending`` gave (output in
runs/signoff_2_0_closing_juliet_cpe_only.txt)::

   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.008835 ns (at least 0), ... [open: -8.8 ps on 2 of 10,446 endpoints ...]
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL juliet_cpe (not signed off): 1 passed; open: slack; not run: ...

so that setup at SS on the penalty copy is the top's one open item.

Passed in the whole run: lock, rebuilt (the committed hand-off views equal
this build's), size, design, structure, bench, equiv, crossings (8 of 8),
coverage, placement, gatesim, rtl, grid, mutants, macros, electrical,
parasitics, corners, LVS, power (239.8 mW), constrained, exceptions, sdc, IR
(1.72% on VDD, 1.63% on VSS), routing, DRC, levels (the tile's run of this session) and the goals
(136,200 um2, aspect 1.085).

Own checks
----------

On the same netlists and SPEF:

- Flat timing (``scripts/flat_timing.sh``): func SS setup -7.2 ps (TNS
  -32.7 ps) FAIL; func TT and FF, shift SS, TT and FF PASS; hold +0.9 ps at
  FF in func and shift. Skew 94.6, 70.5 and 56.0 ps at SS, TT and FF (at
  most 100), crossing skew 34.0 ps at SS (at most 40).
- The tile's views against flat timing: PASS in all five runs; at SS in
  func the worst setup optimism is -0.82 ps and hold -1.63 ps, and over the
  five runs the highest are -0.24 ps (setup, shift FF) and -1.63 ps (hold,
  SS): the views are pessimistic at every pin.
- Scan flush: PASS on all 35 chains (tile 1,005 and 1,006 flops, the top's
  core_clk halves 1,651 and 1,652 and its fabric chain 609).
- Four-state reset check on the routed netlists: PASS.
- SLVT share 17.2% of 409,499 cells (tile 17.1%, top's own 18.1%).
- Power ratios: PASS, 266.95 mW at full load at TT, idle 9.41% and half load
  57.19% (at SS 13.08% and 58.40% of 225.75 mW).
- Port branch: FAIL, 12.4 ps at SS (the tile is unchanged).

What failed or went unchecked
-----------------------------

- Setup at SS on the penalty copy to tile 15: -8.8 ps with the tiles' views
  on 2 endpoints, -7.2 ps flat. It was -9.0 and -7.4 ps.
- Hold at FF has 0.9 ps, on stage 2 of lane 3 of the delay line, whose leaf
  order the clock tree still does not build.
- The crossing balance still moves a late unit up without regard to
  distance, and the stock tree still clusters far registers; the closing
  stage mends what that leaves on the routed top, and a new clock tree run
  was not tried.
- The tile's port branch, 12.4 ps against 10 ps.
