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
+8.9 ps in func at SS), hold (worst +4.9 ps at FF), routing with no marker,
DRC on 36 of 64 windows, LVS, IR drop 0.124% (VDD) and 0.12% (VSS), port
skew 20.4 ps, coverage and mutants (28 of 30, 20 of 20). ``rebuilt`` fails
because the hand-off folder still holds release 1.0's views (92.88 um tile,
area 4,887.7 um2 in the Liberty). It stands in signoff/pending until release
2.0's hand-off is written.

.. image:: cpe_tile_route_2_0.png
   :width: 500

Top
---

TOP_SECTION
