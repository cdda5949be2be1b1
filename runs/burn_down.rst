Closure burn-down
=================

Each class of violation at the start of the closure (the fifth pass's routed
top and its sign-off run, *Top, fifth pass: crossing registers balanced to
the tiles' window*), its cause, the fix, and the latest figure with the run
that gave it. The latest figures are from the seventh pass, built in a fresh
clone (*Seventh pass: honest views, the tile's hold budget from flat timing,
crossing trims*), unless a cell names another run. Release 1.0 (*Release
1.0*), built from scratch again with the route's passes raised to 20, gave
the same figures in every row but DRC and antenna.

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 24 22

   * - Class
     - At the start
     - Cause
     - Fix
     - Latest
   * - Setup
     - flat -33.8 ps at SS (TNS -814.0 ps); the top with the tiles' views
       +0.8 ps
     - distribution paths into the tiles' input hold buffers, a top row of
       tiles facing the die's edge, 700 ps of unshared clock latency
     - array turned, H-tree with the band fed from C01, tile port branch,
       20 ps setup margin at the top's global route
     - flat +2.3 ps at SS, +186.9 ps at TT, +279.8 ps at FF in func
       (seventh pass; the sixth read -31.9 ps at SS through a tile's input
       hold buffer); seventh-pass fixes: tile input hold budget 60 ps from
       flat timing at FF, derated views on the pins' edge rates
   * - Hold
     - flat +4.9 ps at FF; met
     - none
     - hold margin of 10 ps kept; the tile's scan inputs repaired with shift
       mode's 0 ps budget at global route
     - flat +13.0 ps at SS, +5.8 ps at TT, +1.5 ps at FF in func (seventh
       pass; the sixth read -2.7 ps at FF on two of the top's input paths,
       whose repair now counts from 15 ps before the top's mean)
   * - Transition and capacitance
     - 16 standard-cell pins up to 2.4% over their 320 ps limit (the clock
       gates' enables of u_sample_path.g_stage[12])
     - the enables' fan-out and wire
     - 20% transition and 10% capacitance margins in repair at placement,
       clock tree and global route of both levels; the finishing stage swaps
       the drivers of every violator
     - seventh pass: 0 pins over a transition limit before and after the
       top's finishing stage; electrical passes in both sign-off runs
   * - Crossing skew
     - 42.6, 46.9 and 50.8 ps at SS, TT and FF
     - tiles' clock pins from the stock tree with delay chains, port
       registers 35 ps apart inside each tile
     - H-tree (clock pins within 2.8 ps), port branch within 9.2 ps on
       its stage's estimate, crossing balance against the routed tile's
       table
     - flat 36.7, 35.6 and 38.7 ps at SS, TT and FF (seventh pass, after
       14 crossing trims in the finishing stage; the sixth read 42.1, 42.1
       and 41.8 ps); the routed tile's port registers still 19.4 ps apart
       against their 10 ps budget
   * - View against flat
     - about 35 ps optimistic on distribution paths (fifth and fourth pass)
     - derates on the tile's internal clock and input paths that the view
       does not carry, and an ideal input transition (inferred on a trial)
     - ``scripts/view_vs_flat.sh`` compares every pin; the top's global
       route repairs with a 20 ps margin meanwhile
     - eighth pass: every pin of every tile copy pessimistic in all five
       runs (func SS, TT, FF; shift SS, FF), worst setup -0.61 ps and hold
       -0.94 ps; the latest and the earliest clock-to-output in two
       conditioned arcs, the scan inputs' setup also without clock
       latency, and the check's flat side counting the port budgets from
       sign-off's register (*Eighth pass: the tile's views against flat
       timing*). The seventh pass had left ``out_wsum`` hold 16.3 ps and
       ``scan_in`` in func 180.9 ps optimistic
   * - Cells that drive nothing
     - 2,088 inverters (174 a tile)
     - Yosys kept a register wire behind each flop's QN
     - canonicalize renames kept registers; floorplan and finish stop on
       any such cell
     - none in the tile (sign-off build) nor the top's clock tree stage,
       which removes three buffers its band stage left
   * - DRC and antenna
     - 0 markers in 294 sampled windows; 0 antenna violations
     - the seventh pass's route left 3 end-of-line markers on M2 between two
       nets (7,534, 966, 688, 3 and 3 after passes 0 to 4)
     - up to 20 router passes in the route stage
     - release 1.0: the top's route with up to 20 passes ends with 0
       markers (7,534, 966, 688, 8, 3, 3, 0 after passes 0 to 6); a
       reroute of the two nets with every other net held as special wiring
       was tried and left 2 corner-spacing errors (*Marker repair*). Both
       levels' routing and DRC checks: see *Release 1.0*
   * - IR drop
     - VDD 1.83%, VSS 1.97% of the top's 2.25%; tile 0.165% of 0.75%
     - none
     - none
     - seventh pass: tile 0.188%, top 1.97% in their sign-off runs
