Top, fourth pass: repair on the detailed route
==============================================

The third pass (*Top, third pass to GDS*) passed timing, IR drop, crossings
and the level check, and left three groups of sign-off items open: 75 pins
over their transition limit at SS, 569 router markers with 59 shorts (and the
LVS shorts and DRC markers at them), all in the band. This pass keeps the
third pass's placement, clock trees and global route, and adds one stage
between detailed routing and finishing, ``flow/juliet_cpe/fix.tcl``, run on
the third pass's routed database (``6_route.odb``) by the scripts of the
commit that adds it.

Why the pins were slow
----------------------

A session on the third pass's extracted top at SS listed the tile pins over
160 ps with their nets (34 pins on 27 nets). Each is a distribution net from
a repeater in the column channel at x = 212 um, or in the band, to a tile
pin on the lower edge of a tile in the middle or top row:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Net, driver to pin
   * - g_tile[11] in_data[59] (and g_tile[9])
     - 651 ps (600 ps)
     - 405 um, BUFx12f at (212.3, 98.4) to (383.6, 332.4)
   * - g_tile[8] cfg_penalty[12]
     - 493 ps
     - 198 um, BUFx12f at (162.0, 134.6) to (161.2, 332.4)
   * - g_tile[7] and g_tile[3] cfg_penalty[23]
     - 424 ps
     - 207 um, BUFx12f at (284.2, 17.7) to both tiles
   * - g_tile[11] in_data[2] (and g_tile[9])
     - 407 ps (320 ps)
     - 209 um, BUFx6f at (224.4, 230.2)
   * - g_tile[11] in_data[84]
     - 383 ps
     - 443 um, BUFx6f at (251.9, 30.4)

These nets had been cut to 70 um before global route; repair at global route
then removed 308 of those buffers. The rest of the 75 are standard-cell pins
in the band over the cells' own 320 ps limit (up to 446 ps).

The stage
---------

``flow/juliet_cpe/route_extract.tcl`` extracts the detailed route (with the
vias' resistance) in a session of its own, since extraction drops the
router's patches from the database in memory. ``flow/juliet_cpe/fix.tcl``
then reads the route with that SPEF at SS and FF and:

1. repairs transition and capacitance limits with ``repair_design``
   (25% slew margin, since a new net's estimate comes from the layer RC),
2. legalises the new and resized cells with every other cell locked,
3. updates the global route incrementally for the nets whose pins changed,
4. takes every signal and clock wire off and runs the detailed router
   again from the guides (passes 0 to 4), and saves ``6_fix.odb``, which the
   finishing stage now reads.

On the third pass's route, repair found 68 slew violations, inserted 90
buffers in 63 nets and resized 6 cells; legalisation moved the 96 cells by
at most 42.3 um, off the tiles into the channels. 167 nets were touched.

A first run of the stage (commit 13b6182) took the wires off only those 167
nets and the 363 more named in the third pass's router markers, and kept
the rest. The router's pass 0 then took 48 minutes at 12 threads, as long as
the third pass's first route of the empty design (41 minutes), and left
5,429 markers; pass 1 left 1,054, and pass 2 stopped at 40% on DRT-1231 (the
D pin of ``u_sample_path.g_stage[3].g_lane[3].lane_data[14]`` without an
access point, a net that repair had not touched), which ended the run.
Since keeping the wires saved no time, the stage now takes them all off
(commit a26bcf3).

Results
-------

The second run of the stage (commit a26bcf3) repaired the same 68 slew
violations with the same 90 buffers, took the wires off all 35,128 signal
and clock nets, and routed them again from the guides at 12 threads in 2 h 6
min:

.. list-table::
   :header-rows: 1

   * - Router pass
     - Markers left
     - Time
   * - 0
     - 8,053
     - 40 min
   * - 1
     - 1,192
     - 54 min
   * - 2
     - 834
     - 18 min
   * - 3
     - 11
     - 12 min
   * - 4
     - 0
     - 1 min

The third pass had stopped after pass 2 with 666 markers; passes 3 and 4,
whose rip-up works around each marker, cleared them here in 13 minutes. The
route has 653,421 um of wire and 356,592 vias (third pass 654,657 um and
355,348), and ``check_antennas`` reports nothing.

Timing moved the other way. On the extracted route, before the finishing
stage's Vt swaps, setup at SS was -135.2 ps (third pass -51.6 ps), and the
swaps (1,106 cells to SLVT in one round, 1 more at a tile pin) left -47.6 ps
(TNS -65.4 ps) at two endpoints, where every cell that the stage may swap is
already SLVT. Hold is +16.1 ps at SS and +0.4 ps at FF. The worst path runs
from ``u_sample_path.g_port_lane[0].lane_data[15]`` to tile 11's
``in_data[15]``:

- its launching clock arrives at 656.8 ps, late, behind the lane's clock gate
  (596.7 ps at the gate's output), where tile 11's clock pin sees 362.2 ps
  and the tile's view adds 117.8 ps of setup;
- its data crosses an inverter and 19 buffers, all SLVT, in 667 ps, and the
  last two are BUFx2
  cells that repair inserted on this net (``wire22212`` and ``wire22211``),
  118 ps for the last two stages, where the third pass drove the pin at a
  193.5 ps transition straight from ``wire17546``.

Repair met the transition limit with the smallest buffers that its margin
allowed, on a net whose setup had no slack to give. The next pass should
bring the lanes' clock gates to the tiles' window (which the crossing skew
needs too) and keep the 70 um cut at global route, so that this stage has
nothing to repair.

A trial in a timing session (nothing written back) swapped lane 0's clock
gate and its two clock buffers to SLVT: setup went from -47.6 to -27.8 ps,
while hold at SS fell from +16.1 to +5.8 ps. Vt swaps alone do not close the
path, so the finishing stage was left as it is.

Sign-off
--------

``signoff run signoff/juliet_cpe.toml -j 6 --record`` ran on this
database and GDS. Of its checks:

- routing, lvs and drc found nothing (drc on 294 of the die's 1,470
  windows, 1 h 53 min); each failed only on its pending rows from the third
  pass ("nothing fails under the pending row"), which are now removed;
- slack fails setup at SS in func by 47.6 ps at two endpoints (TNS 65.4 ps);
  hold is +16.1, +6.7 and +0.4 ps at SS, TT and FF in both modes;
- electrical is open on two tile pins, ``g_tile[11]`` ``in_data[37]`` at
  161.8 ps and ``cfg_penalty[7]`` at 160.6 ps (limit 160 ps), against 75
  pins up to 651 ps on the third pass;
- ir passes (VDD 1.83%, VSS 1.97%), as do lock, size, design, structure,
  equiv, bench, coverage, crossings, gatesim, parasitics, corners,
  placement, grid, macros, power, rtl, exceptions, clocks, constrained, sdc
  and mutants.

The run wrote its 15 figures to runs/signoff.csv (0 router violations, 0 DRC
markers). A second run of routing, lvs, electrical and slack after the
pending rows were brought up to date (``--out build/signoff/juliet_cpe_fix4``)
passed routing and lvs and left electrical and slack open under their new
rows. DRC was not run again after its row was removed. Power ratios on this
pass (``scripts/power_ratios.sh`` on the fourth pass's netlists and SPEF of
both levels) finished after the rest: POWER_RATIOS PASS, idle 8.07% and half
load 56.02% of 294.4 mW at full load (TT), the third pass's figures to the
tenth of a point.

Flat timing and the other own checks
------------------------------------

``scripts/flat_timing.sh`` on both routed netlists and their SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Skew, all registers (ps, at most 100)
     - Crossing skew (ps, at most 40)
   * - func SS
     - -83.8
     - +16.1
     - 85.4
     - 70.6
   * - func TT
     - +166.4
     - +6.7
     - 70.9
     - 58.0
   * - func FF
     - +253.0
     - +0.4
     - 66.5
     - 55.1
   * - shift SS
     - +558.7
     - +16.1
     - 85.4
     - 70.6
   * - shift TT
     - +651.6
     - +6.7
     - 70.9
     - 58.0
   * - shift FF
     - +704.5
     - +0.4
     - 66.5
     - 55.1

The worst flat setup path is the one that sign-off finds, ending at tile
11's ``data_port[15]``. The worst crossing pair is still from
``u_sample_path.g_port_lane[3].lane_data[15]`` (559.2 ps at SS) to tile 0's
``data_port[87]`` (629.8 ps). The pairs of the third pass
(``FLAT_PAIRS_FILE``) show where the 70 ps comes from:

- each tile's port registers lie 35 ps apart inside the tile (225.1 to 260.2
  ps after the tile's clock pin at SS, by a timing session of the routed
  tile);
- the tiles' clock pins lie 27.5 ps apart (tiles 0 and 4 latest, tile 8
  earliest);
- the band's four port lanes each clock their registers through a clock gate
  on a different leaf of the band's tree, and the gates' outputs lie 64 ps
  apart (on the third pass, which has the same trees: lane 3 at 532.5 ps and
  lane 0 at 596.2 ps, late arrivals at SS).

138 of the top's 318 launching registers feed all twelve tiles, so they must
sit within 40 ps of the earliest and the latest port register of every tile,
a window of 17 ps at SS. The stock builder balances the band's tree by its
mean only. The next pass should balance each crossing group (each lane's
clock gate, and the leaves of ``tile_coef``, ``tile_enable``,
``penalty_half`` and the argmin's keys) to that window at the clock-tree
stage, and hold the tiles' clock pins closer than 27.5 ps; lane 0's late
gate is also the cause of the setup miss above.

The other own checks on the routed netlists::

   SCAN_FLUSH PASS          all 27 chains, 3,568 top flops and every tile copy
   RESET_X PASS             492 core and 218 fabric edges, 331 output groups
   PASS slvt_share 21.2%    469,887 cells (tile 36,249 x 12 at 21.4%, top 34,899 at 17.7%)
   utilization              top 13.7% of its core beside the tiles
