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
