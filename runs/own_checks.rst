Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed, as
listed here. The bad inputs were temporary copies, not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``model/juliet_cpe_model.py --selftest``
     - copies of the model with rounding half down, the plan's original tie
       rule, +7 taking the outer pair, a window reaching five cycles, and a
       reset acting one edge late
     - ``SELFTEST FAIL``, exit 1, for each
   * - testbench (``tb/juliet_cpe_tb.sv``)
     - a flipped expected output bit, a wrong register read value, vectors
       made for 12 tiles against a 16-tile design, and a missing reset
       release
     - ``BENCH FAIL`` for the first three, the watchdog for the last
   * - ``flow/common/check_design.tcl``
     - an SDC name that matches nothing, missing output delays, and supply
       pins left open by the resizer
     - ``FAIL`` lines and a non-zero exit
   * - ``scripts/check_floorplan.tcl``
     - a signal pin moved off the south edge, and a broken scan chain
     - ``FAIL`` lines and a non-zero exit
   * - ``scripts/check_floorplan.tcl``, release 2.0's checks
     - the placed release 2.0 tile given release 1.0's outline of 92.88 um
       (``tests/cases/release_1_0_outline.tcl``, run in CI by ``make
       ci-tile``)
     - ``FAIL die side 92.88 um, by the rule 75.60 um`` and a pin line, exit 1
   * - ``make lane-equivalence`` (``make lane-equivalence-cases``)
     - a copy of release 1.0's lane with candidate 5's sum plus 1, a copy of
       ``cpe_metric`` with shell 2's term plus 1, and one with u = m for m at
       most 7
     - step 1 a counterexample to ``score_split[5]`` and to the miter, step 2
       ``different r = (7, 0, 0, 0)``, each exit 1 (run record *Lane
       equivalence of release 2.0*)
   * - ``make port-branch`` (``flow/cpe_tile/port_branch_check.tcl``)
     - release 2.0's first routed tile, whose branch spreads 12.4 ps
     - ``FAIL port branch at SS: 333 registers 229.2 to 241.6 ps, spread
       12.4 ps (at most 10.0)``, exit 1
   * - ``scripts/reset_x_check.sh``
     - a copy of the RTL without the reset of ``out_valid``, a missing
       ``iverilog``, and a broken netlist file
     - ``RESET_X FAIL`` with ``out_valid is x at core edge 4``, and exit 1
       for each
   * - ``scripts/vectors_check.sh`` (``make vectors-check``)
     - a copy of the vectors with one hex digit changed in line 101 of
       ``extremes.out``; the same copy without ``bursts.seg`` and with a
       spare ``spare.msg``; a copy of the repository whose generator seeds
       ``half_load`` with 8 in place of 7; headers for 11 tiles, which the
       generator can't make; headers for 11 and 12 tiles
     - ``extremes.out: differs from the generator's`` with the line, then
       also ``bursts.seg: generated, not in build/vc_bad`` and ``spare.msg:
       in build/vc_bad, not generated`` (``VECTORS FAIL: 3 of 97 files``);
       ``VECTORS FAIL: 4 of 96 files`` (the ``.ctl``, ``.hdr``, ``.in``
       and ``.out`` of ``half_load``); the generator's ``IndexError`` and
       ``VECTORS FAIL: the generator stopped``; ``VECTORS FAIL: the headers
       in build/vc_bad2 give no single tile count (0000000b 0000000c)``;
       exit 1 for each

The testbench also catches 27 of the 30 mutants that ``signoff`` draws; the
three it misses cannot change any output (*Testbench*, section Mutants).

Checks on the netlists and databases, each run on a temporary bad copy:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/cell_models.sh``
     - a copy of the platform whose SDFHx1 has a buffer in place of its SE
       inverter
     - ``CELLS FAIL: 16 errors`` and ``CELL_MODELS FAIL``, exit 1
   * - ``scripts/scan_flush.sh``
     - a tile netlist with one flop skipped in chain 1, and a top netlist
       whose fab_clk chain starts from a constant; a copy of the hand-off
       top netlist whose ``scan_out`` is 26 bits wide
     - ``cpe_tile chains 2906 of 2907 flops FAIL``, ``scan_out[26] fab_clk
       length none FAIL`` and ``SCAN_FLUSH FAIL: 3 checks``, exit 1;
       ``SCAN_FLUSH FAIL: juliet_cpe has 26 scan chains in
       build/handoff12/juliet_cpe_bad.v, not 2 N + 3``, exit 1
   * - ``scripts/reset_x_check.sh --netlist``
     - a top netlist whose ``out_valid`` flop has its D pin open
     - ``out_valid is x at core edge 4`` and ``RESET_X FAIL: 493 errors``,
       exit 1
   * - ``scripts/flat_timing.sh``
     - a missing SPEF, a truncated tile SPEF, a top netlist without
       ``g_tile[11]``, a netlist with tap cells, limits tightened by the
       environment (and one loosened), a 20 s time-out, no ``sta`` on the
       path
     - a ``FAIL`` line naming the cause (for example ``23964 loaded drivers
       have no parasitics``, ``no result after 20 s``), exit 1
   * - ``scripts/view_vs_flat.sh``
     - a copy of the slow view whose ``in_data[40]`` setup is 500 ps
       optimistic (tests/cases/optimistic_view.tcl, as ``make
       view-vs-flat-case`` runs it), a missing typical view, a tile SPEF cut
       short, a tolerance relaxed to 5 ps, a 30 s time-out, no ``sta`` on
       the path, a corner that does not exist
     - ``setup worst optimism +526.58 ps at g_tile[10].u_tile/in_data[40]
       (view 599.33, flat 72.75)`` and ``FAIL view_vs_flat func SS``, exit 1,
       for the first; a ``FAIL`` line naming the cause (for example ``the
       flat session gave no result after 30 s``), exit 2, for the rest
   * - ``scripts/view_vs_flat.sh`` (eighth pass)
     - a copy of the slow view with only the latest clock-to-output arc of
       each output (tests/cases/latest_arc_only.tcl, as ``make
       view-vs-flat-arc-case`` runs it), on release 1.0's routed top; and
       two first versions of the flat side's port budget reference
       (``scripts/top_reference.tcl``): one that chose its own register,
       one that matched tile instances by pattern
     - ``hold worst optimism +16.65 ps at g_tile[5].u_tile/out_wsum[7]
       (view 279.66, flat 263.01), 192 of 2028 pins over 0 ps`` and ``FAIL
       view_vs_flat func SS``, exit 1; ``FAIL view_vs_flat func SS: the
       flat session stopped with status 1`` after ``at_mean_arrival: 0
       registers inside the blocks and 37971 outside; both must be found``,
       exit 2. The first version chose
       ``u_sample_path.g_stage[3].g_lane[2].lane_data[10]$_DFF_P_/CLK``
       where the view's session chose
       ``u_derotator.g_lane[0].g_pair[0].q_cos[12]$_DFF_P_/CLK``, but
       stopped on fab_clk before the script compared the two: that
       comparison (exit 2 on two different registers) was seen to fail
       later (next row)
   * - ``scripts/view_vs_flat.sh`` (different references)
     - the flat session pointed at another register of the top for the
       core_clk budgets (tests/cases/other_reference.txt, as ``make
       view-vs-flat-reference-case`` runs it), on release 1.0's routed top
     - ``FAIL view_vs_flat func SS: the sessions count the port budgets from
       different registers: core_clk
       u_derotator.g_lane[0].g_pair[0].q_cos[12]$_DFF_P_/CLK ... against
       core_clk u_derotator.g_lane[0].g_pair[0].q_cos[11]$_DFF_P_/CLK ...``,
       exit 2
   * - ``scripts/flat_timing.sh`` (reference register)
     - TT with no typical view of the tile, so that the view's session
       cannot choose the register
     - ``FAIL reference_register: build/juliet_cpe/tile/cpe_tile_typ.lib is
       missing or empty`` and ``FAIL flat_timing func TT: no reference
       register from the view's session``, exit 1
   * - ``scripts/scan_flush.sh`` (chain limit and halves)
     - the hand-off netlists with the chain limit lowered to 1,500 flops
       (``SCAN_CHAIN_LIMIT=1500``); a copy of the hand-off tile netlist in
       which one flop of chain 0 is passed by (its follower's SI taken from
       its own SI)
     - ``scan_out[24] core_clk length 1543 FAIL (expected 1 to 1500)``, the
       same for bit 25, and ``SCAN_FLUSH FAIL: 2 checks``, exit 1;
       ``cpe_tile halves 1452 and 1454 flops FAIL (differ by more than
       one)`` and ``cpe_tile chains 2906 of 2907 flops FAIL``
   * - ``scripts/added_cells.sh``
     - a database that does not exist
     - ``ADDED_CELLS FAIL: build/juliet_cpe/missing.odb is missing or
       empty``, exit 1
   * - ``scripts/slvt_share.tcl``
     - a 20% limit, a loosened limit, a top database with one tile removed,
       a missing database
     - ``FAIL`` lines (21.2% over 20%, 11 copies where 12 are expected),
       exit 1
   * - ``scripts/utilization.tcl``
     - a missing or truncated database, and the two levels swapped
     - ``FAIL`` lines, exit 1
   * - ``scripts/power_ratios.sh``
     - on the synthesized netlists (SPEF ``none``, ``POWER_CLOCKS=ideal``):
       the idle limit tightened to 4% (``POWER_IDLE_LIMIT=0.04``), and a copy
       of tests/power/trace.vlt that leaves the tile's netlist untraced, in a
       copy of the repository with its own build folder
     - ``idle / full load = 4.4% (limit 4%) MISSED`` and ``POWER_RATIOS
       FAIL``, exit 1; ``74030 of 1617758 cell pins annotated (4.58%)``,
       ``fewer than 95% of the cell pins have activity`` and ``POWER_RATIOS
       FAIL: activity of idle``, exit 2

The view check was tried on the trial data of *Tile views against flat
timing, trial*, where the genuine views already fail. The bad view counts as
caught because the check names ``in_data[40]`` as the worst pin, exactly
500 ps above its optimism with the genuine view (+26.58 ps).

The power ratio script is described in tests/power/README.rst. Its report
step was also given a copy of build/power in which OpenSTA had taken one
run's activity at SS from 62% of the pins, and stopped with ``sta takes the
activity of only 61.8% of the pins from the SAIF``, exit 2.
