Eighth pass: the tile's views against flat timing
=================================================

Release 1.0 signed off both levels, but the project's comparison of the
tile's Liberty views with flat timing (``scripts/view_vs_flat.sh``) still
failed in all five of its runs (*Release 1.0*):

::

   port          func SS         func TT         func FF        shift SS        shift FF
                setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
   out_wsum     -0.59 +16.26    -0.75 +11.31    -0.51  +8.25    -0.59 +16.26    -0.51  +8.25
   scan_in    +180.94      -  +126.45      -   +95.99      -    -9.23  +6.31   -15.08  +9.38
   scan_out   -216.03      -  -158.90      -  -126.07      -    +6.82 +15.21   +12.96  +0.61

(worst optimism over each port's bits and copies in ps: the view's slack
less the flat slack; every other port read pessimistic). This pass finds
the cause of each, changes the views and the check, and rebuilds the top
with the new views. The tile's build is release 1.0's (its stages' inputs
did not change); the views are written again from it.

Causes, from the reports
------------------------

* ``out_wsum`` hold: a Liberty arc has one clock-to-output table, and
  ``write_timing_model`` fills it with the latest path. Timing the routed
  tile alone at SS without derates, ``out_wsum[0]`` rises at 419.79 ps in
  the min analysis and 438.19 ps in the max: the same cells, but every pin
  at the low end of its capacitance range (``core_clk`` 7.80 fF against
  8.68 fF, the register's QN 11.26 against 11.53 fF) and the faster edges
  that follow (the register's clock-to-QN 108.66 against 111.19 ps). The
  top's hold check read the latest path, 18.4 ps too late, less the early
  derate.
* ``scan_in`` in func: the top bounds its scan inputs in the functional
  mode by ``set_max_delay 1777.8 -ignore_clock_latency``. The view's setup
  figure holds the tile's clock insertion, which such a bound leaves out,
  so the view read optimistic by the insertion (181 ps at SS).
* ``scan_in`` hold and ``scan_out`` setup in shift: the seventh pass's
  record put these on the views being written from the functional
  constraints. That reading was wrong. A shift-mode session of each corner
  measured the same figures for those pins, and with them folded in the
  misses stayed (6.31 ps hold at ``g_tile[6].u_tile/scan_in[0]`` at SS,
  12.65 ps setup at ``g_tile[3].u_tile/scan_out[0]`` at FF). The paths
  themselves show the cause. The hold path at FF through
  ``g_tile[6].u_tile/scan_in[0]``::

     view:  377.44   v input external delay   (reference u_derotator.g_lane[0].g_pair[1].q_sin[6]$_DFF_P_/CLK)
     flat:  364.70   v input external delay   (reference g_tile[0].u_tile/g_lane[0].u_scorer.g_candidate[2].candidate_score[12]$_DFF_P_/CLK)

  The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival`` of the sign-off helper). With the views the session
  sees the top's 3,087 core_clk registers; flat it sees the tiles' 34,884
  as well, whose clocks arrive later, and picks a register inside a tile.
  The two sessions compared two different budgets, 12.7 ps apart at FF, on
  every path from or to a top port. Sign-off times the top with the views,
  so its budgets are the first.

Changes
-------

* ``flow/common/view_tables.tcl`` writes each clock-to-output arc twice:
  with the latest path's tables under ``when : "in_valid"`` and with the
  earliest path's under ``when : "!in_valid"``. OpenSTA keeps a second arc
  between the same pins only when a condition tells them apart (probe
  ``tests/cases/view_min_arc/probe.tcl``), and then takes the later for
  setup and the earlier for hold. The earliest path's tables carry a guard
  of 3 ps: with 1 ps, ``out_wsum`` hold still read 0.61 ps optimistic at
  SS, 0.23 at TT and 0.10 at FF. Both levels' views are written so; the
  tile's ``in_valid`` is driven by the top's valid register in every mode,
  and the integration notes say that a chip flow must not hold it constant.
* ``flow/juliet_cpe/abstract.tcl``: a shift-mode session of each corner
  measures the tables' figures under the tile's shift constraints
  (``cpe_tile_CORNER_shift.dict``), and the functional session folds them
  in, the larger margin and the later and earlier arrival. It changed the
  check tables by at most 0.002 ps and ``out_wsum``'s latest tables by up to
  0.9 ps; it stays, so that no mode is left to the other's figures. The
  tile's ``scan_in`` setup figures are also timed without clock latency,
  under a bound of one period, and the larger taken: the functional mode at
  the top then reads them right, and shift 112 to 190 ps pessimistic on
  paths with over 7 ns of slack.
* ``scripts/view_vs_flat.tcl``: the flat session reads a copy of the top's
  constraints in which ``scripts/top_reference.tcl`` takes the register
  that the view's session of the same run chose, and prints how far it
  lies from the mean over the top's own registers (-0.52 to -0.81 ps). The
  script stops (exit 2) if the two sessions name different registers. A
  first version that picked the flat session's own nearest register over
  the top's registers chose another one (the two sessions' clock trees
  differ by the tiles' pin loads), and one that matched instance names by
  pattern took ``g_tile[0]`` for a character class and found no tile
  register: both stopped as they should.
* ``tests/cases/latest_arc_only.tcl`` and ``make view-vs-flat-arc-case``:
  the check on a copy of the slow view without the earliest arcs must fail
  on hold at an ``out_wsum`` pin.

The view check after the changes
--------------------------------

On release 1.0's routed top (identical to this pass's, below) with the new
views, all five runs pass, worst optimism in ps:

::

   port          func SS         func TT         func FF        shift SS        shift FF
                setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
   cfg_enable   -1.35  -3.28    -1.55  -3.44    -1.82  -3.45    -1.35  -3.28    -1.82  -3.45
   core_rst_n   -1.36  -3.06    -1.63  -3.34    -1.76  -3.52    -1.36  -3.06    -1.76  -3.52
   in_valid     -1.13  -3.27    -1.65  -3.30    -1.91  -3.36    -1.13  -3.27    -1.91  -3.36
   cfg_cos      -1.17  -3.21    -1.48  -3.39    -1.78  -3.41    -1.17  -3.21    -1.79  -3.41
   cfg_penalty  -1.14  -2.78    -1.44  -3.25    -1.69  -3.32    -1.14  -2.78    -1.69  -3.32
   cfg_sin      -1.19  -3.26    -1.44  -3.42    -1.69  -3.44    -1.19  -3.26    -1.69  -3.44
   in_data      -1.24  -2.83    -1.54  -2.99    -1.68  -3.07    -1.24  -2.83    -1.68  -3.07
   out_wsum     -1.42  -1.29    -1.07  -1.67    -0.86  -1.80    -1.42  -1.29    -0.89  -1.80
   scan_in      -2.98      -    -2.99      -    -2.99      -  -189.53  -2.96  -112.15  -3.37
   scan_out   -216.52      -  -159.28      -  -126.42      -    -1.55  -0.94    -0.61  -1.83

   PASS view_vs_flat func SS, func TT, func FF, shift SS, shift FF

``-`` is a check that the top does not make (hold on the scan ports in
func, which the top's constraints bound without a hold check).

The top rebuilt with the new views
----------------------------------

The views are inputs of the top's stages from placement on (its floorplan
reads the abstract LEF, which came out byte for byte the same). ``make
build/juliet_cpe/6_final.gds`` from release 1.0's build, with the views of
commit 3bb3ed0, ran placement, both clock tree stages, global and detailed
route, the fixing, finishing and Vt swap stages again (17:42 to 18:46 UTC
for route to GDS; a first route was killed by the kernel when five flat
timing sessions of the view check ran beside it, 33 GB against the router's
16 GB). Every database it wrote is release 1.0's byte for byte
(``4_place.odb``, ``5_cts.odb``, ``6_route.odb``, ``6_fix.odb``,
``6_final.odb``), and so are ``6_final.v`` and ``6_final.def``; the SPEF
differs only in its date line and the GDS in its time stamps. The new
arcs move no repair: the hold paths through ``out_wsum`` keep more than
90 ps of slack, and the scan inputs' functional bound over 250 ps. The
finishing stage's last lines::

   After the swaps slow: setup WNS 0.9 TNS 0.0, hold WNS 13.0 TNS 0.0 ps
   After the swaps fast: setup WNS 265.4 TNS 0.0, hold WNS 1.5 TNS 0.0 ps

The layout is release 1.0's (runs/juliet_cpe_route_release_1_0.png). The
view check's five runs on this build gave the table above again, figure
for figure.

Hand-off views and sign-off runs
--------------------------------

``make handoff-folder`` wrote the top's views with the same two arcs for
each output (on the top's ``in_valid``) and the tile's new views into
``handoff/``, committed in dabafbb. ``signoff run signoff/cpe_tile.toml
--record -j 3`` (17:39 to 18:10)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        30 of 30 items passed, 660 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cpe_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

setup +10.9 ps at SS, hold +4.6 ps at FF, IR drop 0.188%.
``signoff run signoff/juliet_cpe.toml --record -j 10`` (19:03 to 19:46)::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        30 of 30 items passed, 452 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  drc          3 of 3 items passed, 2612 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS juliet_cpe: 30 passed; not applicable: frozen, antenna, faults, record

setup +0.9 ps at SS, hold +1.5 ps at FF, IR drop 1.97% (13.8 mV). Both
runs recorded the same figures as release 1.0: runs/signoff.csv did not
change. Neither level was run with the release bars in this pass.

Own checks on this build
------------------------

``make checks``' parts on the same netlists and SPEF:
``scripts/flat_timing.sh`` PASS in all six runs, setup +2.3, +186.9 and
+279.8 ps in func at SS, TT and FF (shift +593.8, +677.9, +726.9), hold
+13.0, +5.8 and +1.5 ps, skew 68.4, 54.5 and 51.5 ps, crossing skew 36.7,
35.6 and 38.7 ps; ``scripts/view_vs_flat.sh`` PASS in all five (above);
``scripts/slvt_share.tcl`` 14.2% (PASS); ``scripts/scan_flush.sh``
``SCAN_FLUSH PASS`` on all 27 chains; ``scripts/reset_x_check.sh
--netlist`` ``RESET_X PASS``; ``scripts/power_ratios.sh`` ``POWER_RATIOS
PASS``, idle 7.5% and half load 55.7% of full load at TT (SS: 10.7% and
56.8%), 1,725,744 of 1,725,744 cell pins annotated in each run. All figures
equal release 1.0's, as the netlists do.

Not run or not met
------------------

* Neither level was built from an empty build folder in this pass, and
  neither was run with the release bars; release 1.0 was, on the same
  databases.
* The top's own views have no pin-by-pin comparison with flat timing.
* ``scripts/flat_timing.sh`` still counts the port budgets from the mean
  over both levels' registers (12.7 ps later at FF than sign-off's). Its
  port paths pass with that reference; with sign-off's it was not run
  (sign-off's own timing of the ports, with the views, passes).
* The view check's stop on two different reference registers has not been
  seen to fail.
* The routed tile's port branch spreads 19.4 ps against its 10 ps budget.
