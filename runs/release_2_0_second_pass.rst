Release 2.0, second pass
========================

The second pass carries the repaired clock-domain crossings (the reset
notice, requests loaded once, one sample of both resets, no core reset in
the handshakes; see *Crossing bench*) into the layout. The tile's RTL did not
change, so the tile was built again from scratch at 55397bc only because the
build folder was new, and the top was built from synthesis at 4025b29, with
the ECO stage of d69cd21. Both levels ran at 8 threads from one build folder.

Tile
----

The tile came out with the first pass's figures to the last digit (synthesis
22,108 cells; sign-off setup +8.9 ps at SS, hold +4.9 ps at FF, IR 0.124%,
3,082 um2 of cells, 12.9 mW at TT), and runs/signoff.csv did not change.
With its LEF, Liberty views and netlist committed in handoff/, its run ends
SIGNOFF PASS with 28 checks (runs/signoff_2_0_pass2_cpe_tile.txt). The port
branch still spreads 12.4 ps at SS against the own check's 10 ps.

Top
---

Synthesis gave 24,454 cells and 3,912 flops (24,698 and 3,907 in the first
pass; the crossings gained the notice, the taken and stale flags and the
registered clear, and the readout lost its core reset).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - global route, after repair
     - -55.6 (TNS -574.8)
     - +10.0
   * - detailed route, extracted
     - -85.6 (TNS -4,229.8)
     - -7.3
   * - ECO, SLVT round (1,862 swaps)
     - -9.0 (TNS -16.6)
     - -7.3
   * - ECO, hold swaps unguarded (25)
     - -35.8 (TNS -135.7)
     - +0.7
   * - ECO, hold swaps guarded (21)
     - -9.0 (TNS -50.3)
     - -2.1
   * - sign-off with the tiles' views
     - -9.0 (9 endpoints)
     - -2.1 (1 endpoint)
   * - flat timing
     - -7.4 (TNS -58.2)
     - -2.1

The first ECO run stopped in its hold step: OpenSTA aborted on a path end
that an earlier swap had freed, a step that had not run in the first pass,
which had no hold misses at FF. The step now lists each path's cells before
it swaps. Its unguarded swaps then took setup from -9.0 to -35.8 ps, because
a cell on a hold path also sat on other endpoints' worst setup paths, so a
swap is now undone where the block's worst setup slack falls. The row
before the guard is the flow's own report of that run::

   RVT swaps for hold: 25
   After the swaps slow: setup WNS -35.8 TNS -135.7, hold WNS 17.8 TNS 0.0 ps
   After the swaps fast: setup WNS 299.5 TNS 0.0, hold WNS 0.7 TNS 0.0 ps

and with the guard::

   RVT swaps for hold: 21
   After the swaps slow: setup WNS -9.0 TNS -50.3, hold WNS 17.8 TNS 0.0 ps
   After the swaps fast: setup WNS 299.5 TNS 0.0, hold WNS -2.1 TNS -2.1 ps

Setup at SS is 17 ps better than the first pass's -26.0 ps and ends on the
same class of path, the penalty copy in the band to tile 15 in the north-east
corner. Hold at FF misses by 2.1 ps on one register of the delay line, whose
leaf order is still the stock tree's (the first pass's open item).

Sign-off of the top
-------------------

``signoff run signoff/juliet_cpe.toml --record -j 12`` (output in
runs/signoff_2_0_pass2_juliet_cpe.txt) ends SIGNOFF FAIL with 27 checks
passed and slack, clocks and levels failed::

   fail hold/func/FF: -0.002061 ns (at least 0), u_sample_path.g_port_lane[3].lane_data[19]$_DFF_P_/QN to u_sample_path.g_stage[2].g_lane[3].lane_data[19]$_DFF_P_/D; 1 of 10403 endpoints miss
   fail setup/func/SS: -0.009042 ns (at least 0), u_config.g_penalty[0].penalty_half[8]$_SDFF_PP0_/QN to g_tile[15].u_tile/cfg_penalty[8]; 9 of 10446 endpoints miss
   fail port_skew/func/SS/core_clk: 0.048728 ns (at most 0.044445), out_phase[2]$_DFF_P_/CLK at 0.4783, mean 0.5271; 6 of 201 port registers over
   fail slew/func/TT: 103.95 ps (at most 60), u_argmin.key[239]$_DFFE_PP_/CLK; 1 of 3912 pins over
   fail cpe_tile: build/signoff/cpe_tile/report.json says PASS, but changed since: rtl/cpe_config.sv, rtl/cpe_reset_notice.sv, rtl/juliet_cpe.sv

The level check failed because the tile's run had been made at 55397bc,
before the notice's second form, and the tile's bench compiles the whole
top. The tile's run was made again on the final RTL afterwards (see below).
Passed: lock, rebuilt (the top's hand-off views, committed in handoff/ from
this build), design, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings (8 of 8, with the notice and its echo as synchronized
crossings), placement, grid, macros, power (239.8 mW), electrical,
parasitics, corners, exceptions, constrained, sdc, IR (1.72% on VDD),
routing, DRC on 281 sampled windows and LVS, and the goals (136,200 um2,
aspect 1.085).

Own checks
----------

On the same netlists and SPEF:

- Flat timing (``scripts/flat_timing.sh``): func SS setup -7.4 ps (TNS
  -58.2 ps) FAIL, func TT PASS, func FF hold -2.1 ps FAIL (the delay-line
  path of sign-off), shift SS and TT PASS, shift FF hold FAIL on the same
  path. Skew 97.4, 70.5 and 61.2 ps at SS, TT and FF (at most 100), crossing
  skew 34.1 ps at SS (at most 40).
- The tile's views against flat timing: PASS in all five runs; the worst
  setup optimism -0.78 ps and hold -1.63 ps at SS (both pessimistic).
- Scan flush: PASS on all 35 chains (tile 1,005 and 1,006 flops, the top's
  core_clk halves 1,651 and 1,652 and its fabric chain 609).
- Four-state reset check on the routed netlists: PASS.
- SLVT share 17.2% of 409,470 cells (tile 17.1%, top's own 17.8%).
- Port branch: FAIL, 12.4 ps at SS (the tile is the first pass's).
- Power ratios: PASS, 266.9 mW at full load at TT, idle 9.4% and half load 57.2% (at SS 13.1% and 58.4% of 225.7 mW), every cell pin annotated.

The tile's sign-off was then run again on the final RTL and constraints
(``signoff run signoff/cpe_tile.toml --record``, SIGNOFF PASS, 28 checks,
the same figures), and ``signoff run signoff/juliet_cpe.toml --only levels``
passed on it. The top's whole run was not repeated.

What failed or went unchecked
-----------------------------

- Setup at SS (-9.0 ps) and hold at FF (-2.1 ps), both in sign-off with the
  tiles' views and flat.
- The top's port skew at SS, 48.7 ps against 44.4 ps (``out_phase[2]``
  clocked earliest), and one clock pin's slew at TT, 104.0 ps against 60 ps
  at ``u_argmin.key[239]``. Neither failed in the first pass, and their cause
  was not looked into.
- The tile's port branch, 12.4 ps against 10 ps.
- No change to the flow's placement or clock tree was tried for any of
  these; each stands in signoff/pending.
