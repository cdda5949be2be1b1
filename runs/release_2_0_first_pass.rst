Release 2.0, first pass
=======================

The first pass took release 2.0's RTL (16 tiles, ``cpe_metric`` in each
lane) through both levels to GDS and ran ``signoff`` on each with every mode
and corner configured. The flow ran from one build folder at 8 threads for
the tile's stages and 4 to 8 for the top's. The figures below come from the
commits named in each section; where a stage was run again, the record says
why.

Tile
----

Synthesis gave 22,108 cells, 2,011 flops and 69 clock gates in 2,800.7 um2
(run record *Release 2.0 trial synthesis*). With each flop counted as its
scan twin that is 2,947.3 um2, 0.3 um2 above the 2,947 um2 that a 73.44 um
tile holds at 58%, so the floorplan took 75.60 um by the specification's
rule: core 69.17 x 73.44 um at 58.0%, 175 pins eight M5 tracks apart on the
south edge, and ``in_valid``'s four registers moved to the pin edge after
global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - placement (estimate, ideal clock)
     - -2.1 (TNS -5.8)
     -
     - 2,988 um2, 59%
   * - clock tree, after repair
     - 0.0
     - +10.0
     - port branch 256.7 to 264.1 ps at the estimate
   * - global route, after repair
     - -14.5 (TNS -113.6)
     - +6.6
     - no overflow, 107,526 um of wire
   * - detailed route
     -
     -
     - 5,033, 573, 265, 1, 1, 0 markers over six passes
   * - sign-off
     - +8.9
     - +4.9
     - 3,082 um2 of cells, 12.9 mW at TT (workload)

The detailed route is better than the global route's estimate, as on
release 1.0. The port branch was balanced again at global route by Vt swaps
(8.4 ps before, 7.6 ps after), but spread 18.1 ps once routed and extracted
at SS. The ECO on the routed tile brought it to 12.4 ps by Vt swaps of 11
leaves, and the own check fails on it::

   FAIL port branch at SS: 333 registers 229.2 to 241.6 ps, spread 12.4 ps (at most 10.0)

The leaves' group means span 230.0 to 240.4 ps, and a Vt step moves a leaf
by more than the spread it should close. Sign-off's own port skew, over 338
port registers (``in_valid``'s four among them, which the branch does not
clock), is 20.4 ps against its 44.4 ps.

Two faults of the flow showed at the tile's first sign-off run and were fixed
before the run that counts:

* The port branch's ECO extracted parasitics in the session that saved
  ``6_eco.odb``, and extraction drops the router's patches, so the routing
  check found 8,181 M2 minimum-area and 1,098 M3 corner-spacing markers and
  DRC 12,195 V1 enclosures. The ECO now chooses its swaps in one session
  and applies them in another (``flow/cpe_tile/port_branch_eco.tcl``).
* KLayout read each DEF wire segment by segment and lost a few nm long end
  segment on 7 M2 wires (``gds/wires``). The GDS is now streamed with
  joined paths, for both levels.

Sign-off of the tile after the fixes (flow of commit c9ba506)::

   SIGNOFF FAIL cpe_tile (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, macros, antenna, levels, faults

Every check but ``rebuilt`` passes: setup at every corner and mode (worst
+8.9 ps in func at SS, from the port register ``data_port[83]`` into lane
3's rotator product ``q_cos[12]``), hold (worst +4.9 ps at FF), routing with no marker,
DRC on 36 of 64 windows, LVS, IR drop 0.124% (VDD) and 0.12% (VSS), port
skew 20.4 ps, coverage and mutants (28 of 30, 20 of 20). ``rebuilt`` fails
because the hand-off folder still holds release 1.0's views (92.88 um tile,
area 4,887.7 um2 in the Liberty). It stands in signoff/pending until release
2.0's hand-off is written.

.. image:: cpe_tile_route_2_0.png
   :width: 500

Top
---

The top was synthesized at 24,698 cells, 3,899 flops and 142 clock gates
(3,185.2 um2). Its floorplan gives a die of 354.24 x 384.48 um (aspect
1.085, 136,200 um2): four rows of 75.60 um tiles with rows 0 and 2
mirrored, 10.8 um channels, a band of 43.20 um (3,253.1 um2 of band cells at
22.5%), the west strip of 12.96 um and 6.48 um east and north. The bump field
gives VDD 56 bumps and VSS 49.

The first placement read -320.1 ps (TNS -62.3 ns) on tile inputs of the top
rows. The worst path, ``in_data[82]`` to tile 14, arrived at 1,139 ps through
15 buffers that climbed the west strip to 285 um, came back down into the
band and rose again to the tile. The strip had been left open over its whole
height for the register block, so the placer parked distribution buffers that
pull towards several tiles there. The strip above the register block's zone
is now blocked during global placement like the array, and the same stage
then read +2.3 ps with no negative endpoint.

.. list-table::
   :header-rows: 1

   * - Stage (flow of commit 9bb4c0e)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - placement (estimate, ideal clock)
     - +2.3
     -
     - 96,624 um2, 2,980 cells moved down out of the array
   * - clock tree, after repair
     - +0.2
     - +10.0
     - tiles' clock pins 328.7 to 330.1 ps on the H-tree, 405 ps after 8
       delay buffers; crossing registers at 574 ps
   * - global route, before and after repair
     - -148.8, -47.3 (TNS -828.3)
     - +8.6
     - no overflow, 900,251 um of wire
   * - detailed route, extracted
     - -87.0 (TNS -5,551.5)
     - +2.7
     - 10,090, 1,704, 1,217, 48, 8, 7, 7, 0 markers
   * - finishing, after the crossing and Vt swaps
     - -26.0 (TNS -37.1)
     - +2.7
     - 97,721 um2

The misses at SS are all on the distribution from the band to the far tiles.
Sign-off's worst is ``cfg_penalty[17]`` from the configuration's penalty
register to tile 15 in the north-east corner: the band's register launches at
about 590 ps and the data needs 764 ps through 16 repeaters, where the plan
allowed about 427 ps for 536 um and 23 ps for the detour. The long nets are
still cut every 70 um, which costs a buffer delay per cut. The finishing
stage's Vt ECO took the route from -87.0 to -26.0 ps: 9 clock trims and 4
crossing trims, then 1,358 data cells of the 156 failing paths to SLVT in one
round. In the second round the 4 paths left held no cell that a Vt swap
could still speed up, so the rest needs buffering or placement, not swaps.

The cell census (``scripts/added_cells.sh`` against the floorplan's netlist)
counts 7,748 cells added at placement and 16,675 at global route, with 1,405
removed. At global route 5,867 repeaters serve ``in_data``, 2,701
``cfg_penalty`` and 1,495 the ``out_wsum`` returns. The hold buffers are
1,904 in the band, 682 of them on the delay line, and 623 on the ``in_data``
inputs, as the plan counted (700 and 640). The input registers' own clock
branch and the delay line's leaf order, which were to take these out, are not
built: the input registers also launch the distribution, so their clock is
held by the crossing window, and moving it needs a decision that this pass
did not make. No hold buffer was needed on the crossings to rows 0 and 1.
The routed top holds 39,968 cells, and the block 409,840 with the 16 tiles
(23,117 each), 5.8% under the requirements' 435,000.

Sign-off of the top (flow of commit 9bb4c0e)::

   SIGNOFF FAIL juliet_cpe (not signed off): 27 passed; failed: slack, rebuilt, levels, record; not applicable: frozen, antenna, faults
   fail setup/func/SS: -0.025984 ns (at least 0), u_config.g_penalty[0].penalty_half[17]$_SDFF_PP0_/QN to g_tile[15].u_tile/cfg_penalty[17]; 4 of 10420 endpoints miss, by 0.03711 ns in all

Routing (no marker), DRC on 281 of the die's 1,404 windows, LVS, the grid,
IR drop (1.72% VDD and 1.63% VSS against 2.25%), clocks, electrical limits,
hold at every corner (worst +2.7 ps at FF), coverage, mutants and the goals
(die 136,200 um2 and aspect 1.085) pass. ``rebuilt`` stops with an error,
since the top's hand-off views were not written in this pass (``there is no
file build/handoff/juliet_cpe_*.lib``), ``levels`` fails because the tile's
run fails on its own ``rebuilt``, and
``record`` because runs/signoff.csv still holds release 1.0's figures.

.. image:: juliet_cpe_route_2_0.png
   :width: 500

Congestion and misses by class
------------------------------

Neither global route overflowed. The tile's used 33.6% of M2 and 34.8% of
M3 and little of M4 and M5; the top's 18.7% of M2, 28.0% of M3 and 7 to 14%
of M4 to M7 over the whole die, most of it in the band and the channels::

   cpe_tile   M2 33.64%  M3 34.80%  M4 3.91%   M5 3.58%                       total 20.21%, overflow 0
   juliet_cpe M2 18.71%  M3 27.98%  M4 14.25%  M5 11.56%  M6 11.99%  M7 7.15%  total 15.11%, overflow 0

.. list-table::
   :header-rows: 1

   * - Class
     - Misses
     - Figure
     - Pending row
   * - timing
     - top setup at SS with the tiles' views; flat setup at SS
     - -26.0 ps on 4 endpoints; -24.5 ps (TNS -107.2 ps)
     - ``juliet_cpe:slack:setup/func/SS``, ``flat_timing``
   * - clock
     - the tile's port branch
     - 12.4 ps against 10 ps
     - ``tile_port_branch``
   * - hand-off and record
     - ``rebuilt`` at both levels, the top's ``levels`` through the tile's
       run, ``record``
     - release 1.0's views and figures
     - ``cpe_tile:rebuilt``, ``juliet_cpe:rebuilt``, ``juliet_cpe:levels``,
       ``juliet_cpe:record``
   * - verification
     - mutant 17 of the tile's own draw
     - 28 of 30 against the bar of 26
     - ``tile_mutant_17``
   * - physical (DRC, LVS, routing, antennas, IR, grid, electrical)
     - none
     -
     -

Own checks on the same netlists
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS
     - FAIL: setup -24.5 ps (TNS -107.2 ps); hold +17.5 ps; skew 84.7 ps
       over 35,470 registers; crossing skew 35.1 ps
   * - flat timing, func, TT and FF
     - PASS: setup +174.8 and +288.2 ps, hold +10.1 and +2.7 ps, skew 65.8
       and 56.7 ps, crossing skew 24.3 ps at TT and -21.1 ps at FF as the
       script prints it (at most 40)
   * - flat timing, shift, SS, TT and FF
     - PASS: setup +492.7, +603.2 and +666.8 ps, hold +17.5, +10.1 and
       +2.7 ps
   * - view check, func at SS, TT, FF, shift at SS and FF
     - PASS at all five: the tile's views read pessimistic on every pin of
       the 16 copies (2,768 setup and 2,704 to 2,768 hold checks), the
       least by 0.41 ps in setup and 1.47 ps in hold
   * - scan flush
     - PASS: 35 chains, tile 1,005 and 1,006 flops, top 1,647, 1,647 and
       605
   * - reset-X on the netlists
     - PASS
   * - SLVT share
     - PASS: 17.2% of 409,840 cells (tile 17.1%, top 18.3%)
   * - utilization
     - tile 60.7%, top 13.6% without taps and fill
   * - power at idle, half and full load
     - PASS at TT: 266.9 mW at full load, idle 9.4%, half load 57.2% (SS:
       225.7 mW, 13.1% and 58.4%)
   * - the tile's port branch
     - FAIL: 12.4 ps at SS against 10 ps
   * - cell census
     - placement and global route, as above (report only)

Power at full load is 7% above the plan's 250 mW and the ratios within
half a point and two points of its estimates; the top draws more than
planned because of the repeaters on the distribution. Every miss above
stands in signoff/pending with its figure. The two sign-off reports, as the
command printed them, are kept beside this record
(``signoff_2_0_pass1_cpe_tile.txt`` and ``signoff_2_0_pass1_juliet_cpe.txt``).
