Seventh pass: honest views, the tile's hold budget from flat timing, crossing trims
===================================================================================

The routed sixth pass (*Top, sixth pass: array turned and the tiles' clock as
an H-tree*) met the top's own timing with the tiles' views but missed flat
setup at SS by 31.9 ps, flat hold at FF by 2.7 ps and the crossing skew with
42.1 ps. Reading its reports gave three causes, each confirmed on the
sixth pass's routed netlists and SPEF before this pass was built:

* The tile's Liberty views were optimistic. ``write_timing_model`` sets the
  derates aside and times every pin at an ideal edge, and the top derates
  only the view's delay arcs, not its checks. Timing one tile input
  (``cfg_sin[3]``) again in the tile's own session split the gap: 12.0 ps
  of setup from the derates, 17.4 ps from an 80 ps edge at the input pin
  against an ideal one, and 8.5 ps from a 30 ps edge at the clock pin,
  which slows the tile's own tree. The top's leaves drive the tiles' clock pins with a
  19.4 ps edge at SS.
* The tile's input hold budget of 30 ps put one hold buffer behind every
  one of the 96 ``in_data`` pins (and behind ``cfg_sin[2]`` and
  ``core_rst_n``), and the worst flat setup path ran through one of them.
  Flat timing at FF gave the earliest distributed bit 66.1 ps after its
  tile's mean clock arrival (``cfg_penalty``, tile 2), ``in_data`` 98.9 ps.
* Flat timing takes the mean clock arrival over the registers of both
  levels, 391.9 ps at FF, where the top's own timing takes its own
  registers', 405.6 ps. The top's sample inputs count their hold from that
  mean, so flat timing gave them 13.7 ps less hold than the top's repair had
  seen.
* Every crossing pair over 35 ps at SS (25 of 4,044) joined a tile's
  ``out_wsum`` register, the tile's earliest port register, to the argmin's
  key register in the band, which the clock tree stage had aimed at the late
  edge of its window. The route moved those registers about 15 ps later.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cause
     - Fix
     - Commit
   * - views without derates or edge rates
     - each input's setup and hold timed again with the tile's derates at
       3 clock and 5 input transitions, written as tables on both
       transitions; clock-to-output as tables on the clock transition;
       3 ps guard on the checks and 1 ps on the outputs
       (``flow/common/view_tables.tcl``, both levels' views)
     - 2363b81, bdd0af4
   * - hold buffers behind the tile's inputs
     - input hold budget 60 ps (``constraints/cpe_tile_func.sdc``)
     - 2363b81
   * - the top's input hold against the mean over both levels
     - the top's repair counts the sample inputs' hold from 15 ps before
       its mean (``flow/juliet_cpe/scan_hold.tcl``)
     - bdd0af4
   * - the argmin's key registers late
     - crossing trims in the finishing stage: a Vt swap of a clock buffer on
       the branch of the register farthest from its tiles' port registers
     - f24b6ab

On the sixth pass's own data the new tile view compared with flat timing
pin by pin at SS reads every functional input 1.2 to 1.4 ps pessimistic in
setup and 2.6 to 3.3 ps in hold (TT and FF alike), where the old view read
them up to 42.1 ps optimistic. The crossing trims, run on the sixth pass's
finished database, swapped seven leaves of the key registers to SLVT and
took flat crossing skew at SS from 42.1 to 33.0 ps with setup unchanged.

Two attempts were not kept. Aiming the capture registers at the middle of
their window with 10 ps more margin sent 75 units a level up the tree in
the clock tree stage's first round, and the rounds diverged to a worst pair
of 85.4 ps on the estimate (reverted in 90d55e8). Balancing the tile's port
branch on the global route's parasitics was judged from the sixth pass's
tile: global route read the port registers 210.8 to 222.4 ps and the
detailed route 188.1 to 208.0 ps, not in the same order, so it was not
tried.

Build
-----

Both levels were built by make in a fresh clone with an empty build folder,
the tile at 2363b81 and the top's stages as the commits above landed: the
stamps hold the content of each stage's inputs, so a later commit that
leaves a stage's inputs alone reuses it. On this machine at 8 threads the
tile took 48 min 41 s from synthesis to GDS, the top 8 min 23 s from its
floorplan to global route (the clock tree stage twice, see above).

The tile's clock tree stage put in 551 hold buffers where the sixth pass had
put 649, and only the two ``scan_in`` pins have hold buffers behind them now
(two each, from shift mode's 0 ps budget). The port registers spread 188.7
to 208.1 ps from the clock pin on the routed tile (19.4 ps against the
branch's budget of 10 ps, open). The tile's finishing stage read shift hold
at +15.4 ps at SS and +4.6 ps at FF.

Two stamps were set back by hand. A commit that moved a procedure into
``flow/common/reroute.tcl`` changed the route stage's inputs, and the make
that followed started the route stage again (stopped at once) and rewrote the
route and repair stamps; the procedure went back out (66b7bb6, 3ee2bfc), and
the two stamps were given back the hashes of the files that had built the
databases, with their old dates. A make of the top's final database at
3ee2bfc then ran nothing.

The top's global route, repaired with the 20 ps setup margin, read setup
+20.2 ps at SS and hold +9.9 ps at FF with the new views, and its flat
estimate (``make flat-estimate``, global route's netlist and parasitics with
the routed tile) read::

   ok   setup worst slack 13.7 ps, TNS 0.0 ps (at least 0)
   ok   hold worst slack 17.3 ps, TNS 0.0 ps (at least 0)
   ok   core_clk crossing skew 33.4 ps at worst over 4044 pairs on 2028 tile pins

The sixth pass's estimate had read -2.1 ps and 26.8 ps.

Route and finishing
-------------------

The route stage (passes 0 to 4, 12 threads) left 7,534, 966, 688, 3 and 3
markers and ended with ``router markers left: 3``, all on one spot of M2::

   violation type: Lef58EolKeepOut
           srcs: net:_00796_ net:_12045_
           bbox = (201.4610, 21.7800) - (201.4870, 21.7980) on Layer M2

The stage's log was overwritten by a run of the route stage that was
started by mistake and stopped at once, so these counts are the ones read
from the log while the route ran; the marker report itself is intact. An
attempt to route the two nets again in the repair stage, with every other
wire kept, made the router run all its passes over the whole top again (792
and 778 markers after passes 0 and 1, 14 minutes each). It was stopped, and
the repair stage stands as the route was built with it. The three markers
stay open, and the top's sign-off run fails them under routing (listed in
signoff/pending, see below).

On the extracted route the top's own timing with the new views read setup
-56.9 ps at SS and hold +3.3 ps at FF, where the sixth pass had read
-31.4 ps with the old views. The finishing stage then ran::

   clock trims: 15 swaps; setup -22.5 ps, hold at FF 3.3 ps, crossing pairs 56.3 ps
   crossing trims: 14 swaps; worst register 39.9 ps, setup -22.5 ps, hold at FF 1.5 ps
   round 1: 4 failing endpoints, 43 cells to swap
   After the swaps slow: setup WNS 0.9 TNS 0.0, hold WNS 13.0 TNS 0.0 ps
   After the swaps fast: setup WNS 265.4 TNS 0.0, hold WNS 1.5 TNS 0.0 ps

No pin was over an electrical limit before or after, and the final database
has no cell that drives nothing.

.. image:: juliet_cpe_route_pass7.png

Flat timing of the routed top
-----------------------------

``scripts/flat_timing.sh`` on the routed netlists of both levels with every
tile copy and its SPEF, all six runs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Skew over 37,971 registers (ps)
     - Crossing skew (ps)
   * - func SS
     - +2.3
     - +13.0
     - 68.4
     - 36.7
   * - func TT
     - +186.9
     - +5.8
     - 54.5
     - 35.6
   * - func FF
     - +279.8
     - +1.5
     - 51.5
     - 38.7
   * - shift SS
     - +593.8
     - +13.0
     - 68.4
     - 36.7
   * - shift TT
     - +677.9
     - +5.8
     - 54.5
     - 35.6
   * - shift FF
     - +726.9
     - +1.5
     - 51.5
     - 38.7

Every run passes. The worst setup path at SS is now a distribution path
without a hold buffer, the worst hold path at FF runs from the argmin's key
register ``u_argmin.key[126]`` into the sample path, which the crossing trims
made 1.8 ps earlier (the stage's floor keeps hold at FF within 2 ps of what
it was), and the worst crossing pair at SS joins port lane 0's
``lane_data[16]`` to tile 11's ``data_port[16]``: no longer an ``out_wsum``
pair. The tiles' port registers arrive at 612.5 to 653.8 ps at SS and the
top's crossing registers at 605.4 to 658.0 ps.

The tile's views against flat timing
------------------------------------

``scripts/view_vs_flat.sh`` on the same build, worst optimism of each port
over its bits and copies in ps (a negative figure is pessimism):

::

   port          func SS         func TT         func FF        shift SS
                setup   hold    setup   hold    setup   hold    setup   hold
   cfg_enable   -1.35  -3.28    -1.55  -3.44    -1.82  -3.45    -1.35  -3.28
   core_rst_n   -1.36  -3.06    -1.63  -3.34    -1.76  -3.52    -1.36  -3.06
   in_valid     -1.13  -3.27    -1.64  -3.30    -1.91  -3.36    -1.13  -3.27
   cfg_cos      -1.17  -3.21    -1.48  -3.39    -1.78  -3.41    -1.17  -3.21
   cfg_penalty  -1.14  -2.78    -1.44  -3.25    -1.69  -3.32    -1.14  -2.78
   cfg_sin      -1.19  -3.26    -1.44  -3.42    -1.68  -3.44    -1.19  -3.26
   in_data      -1.24  -2.83    -1.54  -2.99    -1.68  -3.07    -1.24  -2.83
   out_wsum     -0.59 +16.26    -0.75 +11.31    -0.51  +8.25    -0.59 +16.26
   scan_in    +180.94      -  +126.45      -   +95.99      -    -9.23  +6.31
   scan_out   -216.03      -  -158.90      -  -126.07      -    +6.82 +15.21

The check still fails, on three things that no table of this view can mend:

* Hold at ``out_wsum`` and, in shift, at ``scan_out``: a Liberty arc has one
  clock-to-output table for both analyses, and the model takes the latest
  path. The earliest is 14 ps sooner at SS without derates (the clock gate's
  and the register's other arcs), so hold at the top reads optimistic by
  that much. The paths through ``out_wsum`` keep at least 90.5 ps of hold
  slack in flat timing at FF.
* ``scan_in`` in func: the top bounds the scan ports with
  ``set_max_delay -ignore_clock_latency``, which takes the view's setup
  figure without the tile's clock insertion that the figure contains.
* In shift, the view's ``scan_in`` hold and ``scan_out`` setup (6.3 and
  6.8 ps at SS, 9.4 and 13.0 ps at FF): the view is written from the
  functional constraints, where the scan paths' clock gates follow their
  enables. The shift run at FF also reads ``scan_in`` 15.1 ps pessimistic
  in setup and ``scan_out`` 0.6 ps optimistic in hold.

Power and the other own checks
------------------------------

``scripts/power_ratios.sh`` on the routed netlists and SPEF of both levels,
with activity from ``+test=idle``, ``+test=half_load`` and
``+test=workload`` (1,725,744 of 1,725,744 cell pins annotated), whole
block:

::

   corner load       internal switching  leakage     total  of full  clock  ungated
   TT     idle         14.332     6.329    1.319    21.980      7.5   58.5     25.9
   TT     half load   100.192    60.939    0.993   162.123     55.7   22.8      4.1
   TT     full load   179.451   110.743    0.983   291.176    100.0   20.4      2.7
   SS     idle         12.017     4.936    9.136    26.089     10.7   40.9     19.5
   SS     half load    84.460    46.926    6.917   138.303     56.8   21.6      4.3
   SS     full load   151.435    85.180    6.798   243.413    100.0   19.6      2.8

The top alone and the twelve tiles together (``build/power/power_report.txt``)::

   Top (juliet_cpe without its tiles)
   TT     idle          2.167     1.071    0.134     3.372     11.1   61.5      0.3
   TT     half load     9.836     7.513    0.096    17.446     57.2   22.3      0.1
   TT     full load    17.030    13.364    0.095    30.490    100.0   18.3      0.1
   Tile (cpe_tile, the 12 copies together)
   TT     idle         12.165     5.259    1.185    18.608      7.1   58.0     30.5
   TT     half load    90.363    53.425    0.896   144.684     55.5   22.8      4.6
   TT     full load   162.431    97.380    0.888   260.699    100.0   20.6      3.0

The ratios are judged at TT: idle 7.5% and half load 55.7% of full load,
against 15% and 60%. ``scripts/scan_flush.sh`` flushed all 27 chains of the
routed netlists (``SCAN_FLUSH PASS``), ``scripts/reset_x_check.sh
--netlist`` found every control output known after reset (492 core and 218
fabric edges, 331 output groups, ``RESET_X PASS``), and
``scripts/slvt_share.tcl`` read 14.2% SLVT over the 476,898 cells of the
block (the tile 14.2%, the top 13.9%).

Sign-off runs
-------------

Both runs on the same build, after the hand-off views had been committed
(b55ec56), with ``--record``. ``signoff run signoff/cpe_tile.toml -j 3
--record``::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        30 of 30 items passed, 288 s
   PASS  drc          3 of 3 items passed, 1757 s
   SIGNOFF PASS cpe_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Setup +10.9 ps at SS, hold +4.6 ps at FF, IR drop 0.188%.
``signoff run signoff/juliet_cpe.toml -j 10 --record``::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        30 of 30 items passed, 576 s
   PASS  ir           2 of 2 items passed, 898 s
   OPEN  routing      5 of 6 items passed, 1293 s
           fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _00796_ and _12045_ at 201.474 21.780 um, ...
   PASS  drc          3 of 3 items passed, 2837 s
   SIGNOFF OPEN juliet_cpe (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, faults, record

The top's own timing with the tiles' views reads setup +0.9 ps at SS and
hold +1.5 ps at FF, IR drop 1.97% (13.8 mV), and DRC ran on 294 sampled
windows. The only open item is the route's three markers, which
signoff/pending lists. The figures went into runs/signoff.csv. A first
top run, started before that row was added, ended on the same routing
failure and was stopped during its DRC.

Not run or not met
------------------

* The three router markers (above).
* The view check's remaining misses (above), listed in signoff/pending.
* The routed tile's port branch spreads 19.4 ps against its 10 ps budget.
* No second build from scratch was made to show the seventh pass byte for
  byte, and release 1.0 was not run.
