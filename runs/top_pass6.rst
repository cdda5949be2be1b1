Top, sixth pass: array turned and the tiles' clock as an H-tree
===============================================================

The fifth pass (*Top, fifth pass: crossing registers balanced to the tiles'
window*) routed clean but failed flat setup by 33.8 ps at SS and left the
crossing skew at 42.6 to 50.8 ps. Its top row of tiles faced the die's north
edge, its tiles' clock came from the stock tree builder with chains of delay
buffers, and each tile's port registers hung on the tile's stock tree 35 ps
apart. This pass changes all three (*juliet-cpe specification*, Array and
band, Clock distribution, Tile), and the review of those sections gave R16 to
R23 (*juliet-cpe design review*).

The tile's port branch
----------------------

``flow/cpe_tile/cts.tcl`` takes the 317 port registers and the ``out_wsum``
registers' clock gate off the stock tree before it runs, and builds their
branch after it (commit d6643ce). Trials on one placement of the tile, all at
SS on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers' clock
     - Result
   * - leaves sorted by x, one spine buffer
     - 280.0 to 298.3 ps
     - 18.3 ps: leaves mixed registers 60 um apart in y
   * - binary tree at centroids, leaves stepped down in drive
     - 272.7 to 280.1 ps
     - 7.4 ps without the ``out_wsum`` registers, which sat 20 ps later
       behind their gate on the stock tree
   * - the same with the gate as a leaf of the tree
     - 274.5 to 306.9 ps
     - 32.4 ps: the gate was counted as a leaf and resized, and the
       step-by-step search diverged
   * - nodes half way between their children
     - 257.4 to 275.3 ps
     - 17.9 ps
   * - centroids, gate placed by search, each leaf's drive by search
     - 291.7 to 300.9 ps
     - 9.2 ps, mean 295.2 ps against the core registers' 295.7 ps (kept)

On the routed tile the branch reads wider. The top's latency table
(``flow/juliet_cpe/port_latency.tcl``, routed netlist and SPEF at SS, no
derate) gives 188.1 to 208.0 ps from the clock pin over the 169 data pins:
the ``out_wsum`` registers behind their gate at 188.1 to 189.2 ps and the
rest at 192.7 to 208.0 ps, with ``in_valid``'s four registers the latest.
That is 19.9 ps against the branch's budget of 10 ps, where the fifth
pass's stock tree spread them 35.0 ps. The stage balances on the placement
estimate only; a balance on global route's parasitics is not built yet.

The kept branch hangs the gate straight from the node one level above its
leaves' parent (port_clock_tree_0_1), the nearest of 18 choices at -6.4 ps
against the leaves, and needs one delay buffer in its chain. The stage's log counts 15 port registers
"behind other gates": these are the gate's own registers, counted again once
the gate had moved, and a query of the clock tree database finds all 333 on
the branch.

The top's clock trials
----------------------

The top's stages ran on a trial build with the tile's views and latency table
written from the tile's clock tree database (placement estimate, no SPEF), so
the figures judge the structure and not sign-off. The H-tree put the tiles'
clock pins within 2.8 ps of each other at SS (448.5 to 451.3 ps with derate).

``make flat-estimate`` times the global route's netlists and estimated
parasitics flat (SS, func). The first trial estimated the clock wires as M6
for the tiles and M5 for the band, as the fifth pass did:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flat setup
     - Crossing skew
     - Note
   * - M6 for the H-tree, M5 for the band
     - -156.0 ps
     - 71.1 ps
     - band 55 ps early. A resistance-aware global route read the tiles'
       pins and the band's registers within 3 ps of an M6 estimate
   * - M6 for both, global route's own parasitics
     - -15.2 ps
     - 41.1 ps
     - worst setup on the valid's distribution to tile 10
   * - the same, 20 ps setup margin at global route
     - -0.7 ps
     - 41.0 ps
     - kept for the real build

A crossing margin of 15 ps (from 12 ps) made the crossing balance's rounds
diverge to a worst pair of 127 ps and was not kept. The band's tree stage
repairs the run from the clock pin to the band's root with three buffers,
which drive nothing once the root is fed from C01; the clock tree stage now
removes them, since the finishing stage stops on a cell that drives nothing.

The earlier flat estimates from a fresh global route of the saved database,
without the stage's own layer adjustments and repair, read the configuration
buses to tile 11 at up to -173.5 ps. The stage's own parasitics, which
``flow/juliet_cpe/grt.tcl`` now writes, did not show that path.

The build
---------

The tile and the top were then built by ``make`` in the main build folder
from commit efb685b on (the tile's port branch d6643ce, its global route's
shift hold budget 33aa8b6 and its finishing ECO efb685b; the top's stages
c0805a6 to b578166).

The tile's first route missed shift hold at FF by 3.2 ps on the first flops
of both chains, which are now port registers on the port branch, so the
finishing ECO found no clock gate of theirs to trim. Global route now
repairs hold with shift mode's 0 ps budget at the scan inputs. The ECO had
also swapped those flops to RVT, which then failed setup at SS by 36.9 ps
into the rotator in the tile's sign-off run; a first flop without a gate of
its own now keeps its Vt. After both, the ECO's checks read shift hold at
+16.1, +9.6 and +5.3 ps at SS, TT and FF.

The top's clock tree stage:

::

   buffers that drove nothing, removed: 3
   tiles' clock pins 435.6 to 438.4 ps on the H-tree
   crossing registers: 318 of 318, tiles' port latency 195.5 ps (mean of the table)
   crossing registers 687.7 ps, tiles' port registers 612.1 ps
   crossing registers 658.7 ps, tiles' port registers 658.3 ps
   delay buffers in the band's feed or the channels: 4
   crossing balance: 1 delay buffers, 0 units moved up, worst pair 18.3 ps on the estimate
   Clock tree after repair slow: setup WNS 0.6 TNS 0.0, hold WNS 20.0 TNS 0.0 ps
   Clock tree after repair fast: setup WNS 190.0 TNS 0.0, hold WNS 9.9 TNS 0.0 ps

Global route had no overflow (12.37% of the resources used, M2 the fullest
at 23.42%) and read setup +16.8 ps at SS after repair with the 20 ps
margin, hold +25.5 ps at SS and +9.4 ps at FF.

``make flat-estimate`` (the top's global route with the routed tile):

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - Fifth pass, routed
     - This pass, global route
   * - Setup
     - -33.8 ps (TNS -814.0 ps)
     - -2.1 ps (TNS -2.8 ps, 2 endpoints)
   * - Hold
     - +8.8 ps
     - +24.1 ps
   * - Skew over 37,971 registers
     - 86.9 ps
     - 82.0 ps
   * - Crossing skew
     - 42.6 ps
     - 26.8 ps
   * - Top's crossing registers
     - 577.1 to 603.2 ps
     - 635.7 to 665.3 ps
   * - Tiles' port registers
     - 563.6 to 623.4 ps
     - 647.8 to 671.4 ps

The worst setup path runs from port lane 2's lane_data[8] to tile 11's
data_port[56]. The first run of the estimate timed the tile's own global
route instead of the routed tile, whose views and latency table the top was
built with, and read the tiles' port registers about 20 ps late (crossing
skew 51.9 ps); the target now times the routed tile.

.. image:: juliet_cpe_clock_pass6.png

The picture shows the core clock's distribution after the clock tree stage
(``make clock-image``): from the clock pin on the west edge along the band
to the center line, up the trunk to the split node between C01 and C12, out
along both channels to the quarter and column nodes and a leaf beside each
tile's clock pin (red), and from C01's node down to the band's root
(orange).

Detailed route, repair and finishing
------------------------------------

The route stage (passes 0 to 4, 12 threads) took 51 minutes: 7,619, 996,
659, 4 and 0 markers, ``router markers left: 0``. On the extracted route the
top read setup -31.4 ps at SS (TNS -302.0 ps) with the tiles' views, hold
+23.9 ps at SS and +4.6 ps at FF, and no pin over its transition limit, so
the repair stage kept the route::

   pins over their transition limit before repair: 0, worst 0.0% of its limit
   detailed route kept: 0 pins over their limit, left to the finishing stage

The finishing stage's clock trims took setup to -2.4 ps in 9 swaps (two of
them on the H-tree, clock_column_1_3 and clock_leaf_9 to RVT), and one round
of SLVT swaps on 39 cells to +0.1 ps; no pin was over an electrical limit,
and the final database has no cell that drives nothing.

.. image:: juliet_cpe_route_pass6.png

Flat timing of the routed top
-----------------------------

``make flat-timing`` on the routed netlists of both levels with their SPEF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Skew over 37,971 registers (ps)
     - Crossing skew (ps)
   * - func SS
     - -31.9 (TNS -610.5)
     - +23.6
     - 79.4
     - 42.1
   * - func TT
     - +181.7
     - +12.4
     - 60.3
     - 42.1
   * - func FF
     - +293.7
     - -2.7 (TNS -4.9, 2 endpoints)
     - 50.9
     - 41.8
   * - shift SS
     - +573.9
     - +23.6
     - 79.4
     - 42.1
   * - shift TT
     - +656.0
     - +12.4
     - 60.3
     - 42.1
   * - shift FF
     - +705.3
     - -2.7 (TNS -4.9, as in func)
     - 50.9
     - 41.8

The flat estimate at global route had read setup -2.1 ps and crossing skew
26.8 ps at SS, so the route moved both by about 30 and 15 ps, where the
fifth pass's estimate and route had differed by about 11 ps in crossing
skew. Against the fifth pass, setup at SS is 1.9 ps better, hold at SS
better by 14.8 ps, the skew over all registers 7.5 ps lower, and the
crossing skew 0.5 ps lower at SS and 9 ps lower at FF: it no longer grows
from SS to FF. Neither setup at SS nor the crossing skew is met.

* Setup at SS: the worst path runs from port lane 2's lane_data[19] to tile
  10's data_port[67] through a hold buffer behind the tile's input pin
  (hold4478, 63.4 ps), as on the fifth pass. The tile's repair puts those
  buffers in against its 30 ps input hold budget, which the routed top's
  flat hold at FF does not need on these paths. Deriving that budget from
  the top's flat minimum arrival at FF, and rebuilding the tile, is the next
  fix.
* Crossing skew: the worst pair at every corner is tile 3's out_wsum[14]
  against the argmin's key[65]. The tiles' port registers arrive over 616.6
  to 656.7 ps at SS, against 647.8 to 671.4 ps in the estimate: the routed
  tile's own port registers spread 19.9 ps, with the ``out_wsum`` registers
  the earliest. How much of the rest the route added at the tiles' clock
  pins was not read.
* Hold at FF in func: two paths from the top's own input ports (in_data[76]
  to port lane 3's lane_data[4], through five hold buffers) miss by up to
  2.7 ps flat, where the top's own timing read +4.6 ps at FF. The input
  budgets count from the mean clock arrival, which flat timing takes over
  the registers of both levels; that this is the whole difference is a
  reading, not checked.

The tile's views against flat timing
------------------------------------

``scripts/view_vs_flat.sh`` on the routed sixth pass, func at SS: 2,076 of
2,100 tile pins compared on 12 copies in 372 s, and the check fails. The
worst optimism of each port, over its bits and copies (ps):

::

   port               setup      hold
   cfg_enable        +27.88     +4.25
   core_rst_n        +31.79    +13.93
   in_valid          +19.65    +16.04
   cfg_cos           +30.12    +14.40
   cfg_penalty       +31.82    +16.76
   cfg_sin           +42.10    +15.39
   in_data           +35.81    +13.86
   out_wsum           +7.24     +9.78
   scan_in          +217.96         -
   scan_out         -208.11         -

The functional inputs are 20 to 42 ps optimistic in setup, which is more than
the 20 ps margin that the top's global route repairs with, and matches the
gap between the top's own timing (+0.1 ps) and flat timing (-31.9 ps). The
scan ports' figures come from the func SDC's ``set_max_delay
-ignore_clock_latency`` bound, which the view, with the tile's clock
insertion folded into its values, cannot carry. The other corners and shift
mode were still running when this record was written.

Sign-off run and power
----------------------

``signoff run signoff/juliet_cpe.toml -j 12 --record`` on the routed sixth
pass, after two changes to the configuration: the fabric reset's source
register is named ``u_regs.fab_reset_pin_n`` since synthesis renames kept
registers (the first run's crossings check failed on it), and the pending
slew row went, since nothing failed under it::

   PASS  electrical   13 of 13 items passed, 521 s
   PASS  slack        30 of 30 items passed, 522 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1969 s
   SIGNOFF PASS juliet_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slack is the top's own timing with the tiles' views (setup +0.06 ps at
SS, hold +4.6 ps at FF), not flat timing, which still misses as above. IR
drop reads 1.98% (13.8 mV) against the top's 2.25%. DRC ran on 294 sampled
windows. The figures went into runs/signoff.csv.

``make power-ratios`` on the routed netlists and SPEF of both levels, with
activity from ``+test=idle``, ``+test=half_load`` and ``+test=workload``
(every cell pin annotated), whole block:

::

   corner load       internal switching  leakage     total  of full  clock  ungated
   TT     idle         14.256     6.309    1.317    21.883      7.5   58.6     26.0
   TT     half load   100.296    60.978    0.990   162.264     55.7   22.7      4.1
   TT     full load   179.707   110.863    0.980   291.551    100.0   20.3      2.7
   SS     idle         11.946     4.921    9.122    25.988     10.7   40.9     19.6
   SS     half load    84.535    46.958    6.899   138.391     56.8   21.5      4.2
   SS     full load   151.631    85.275    6.780   243.686    100.0   19.6      2.8

The ratios are judged at TT: idle 7.5% and half load 55.7% of full load,
against 15% and 60%. The tables of the top and the tile are in the check's
report (build/power/power_report.txt).
