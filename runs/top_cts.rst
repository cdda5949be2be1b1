Top clock trees
===============

The top has two kinds of core_clk sinks: about 3,100 registers and 118 clock
gates in the band along the south edge, and the clock pins of the 12 tiles
spread over the array. A tile's port registers are clocked some 220 ps after
its pin (the insertion delay in its Liberty), so the band's crossing registers
must be clocked that much later than the tiles' pins.

Stock tree builder
------------------

These trials ran on the placed top of commit ae442a5 with views of the tile
written from its clock-tree database (insertion delay 198 to 249 ps at SS).
The stock ``clock_tree_synthesis`` splits core_clk into a tree for "macros"
and one for registers. It counted every clock gate as a macro, because a gate
carries the delay of its own subtree, so the macro tree spanned the band and
the whole array::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 130 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 476 sinks.
   [INFO CTS-0101]  Average sink wire length 657.58 um
   [INFO CTS-0036]  inserted 178 delay buffers

Balancing the two then left the band's registers between 503 and 1,038 ps and
the tiles' pins near 593 ps, 427 ps of setup skew (SS setup WNS -252 ps,
hold -150 ps before repair). With ``-distance_between_buffers 80`` it was 475
to 974 ps. Views written from the placed tile, whose clock pin loads 374 fF,
gave 3.3 ns at the tiles' pins, so trials need views from a tile with a tree.

Two trees and an explicit balance
---------------------------------

``flow/juliet_cpe/cts_band.tcl`` takes the tiles' clock pins off core_clk and
lets the stock builder make the band's trees alone: band registers at 400 to
480 ps, clock gates at 310 to 400 ps. ``flow/juliet_cpe/cts.tcl`` then gives
the tiles a tree of their own from a root beside the core_clk pin (the
builder runs once a session, since a second run in the same session stops
with CTS-0065), buffers the long clock wires, and compares the mean clock
arrival at the 315 crossing registers (found through buffers from the tiles'
pins) with the mean arrival at the tiles' pins plus their insertion delay.
Delay buffers go in ahead of the early side's root until the two are within
15 ps. The clock nets are then marked dont-touch, so that repair keeps the
balance. In the trial, the band was early by 187 ps and took 7 buffers::

   crossing registers 441.9 ps, tiles' port registers 629.0 ps
   ...
   crossing registers 631.2 ps, tiles' port registers 625.8 ps
   delay buffers ahead of a root: 7

.. list-table::
   :header-rows: 1

   * - Trial point (ps)
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - Tree built, before repair
     - -48.6 / -332.5
     - -73.6
     - +252.0
     - -48.4
   * - After repair (1,884 and 28 hold buffers, most on scan inputs)
     - +0.2 / 0
     - +24.3
     - +242.5
     - +10.0

A trial global route on that tree had no overflow (10.0% of the resources)
but read -62.9 ps after repair. The worst paths ended at pins of tile 11 in
the mirrored top row, whose pins face north: a wire over the tile was left
unbuffered, with a 1.46 ns transition at ``cfg_cos[6]``, because the tiles'
timing views carry no transition limit. The top's SDC now sets the cells'
320 ps for the whole design.
