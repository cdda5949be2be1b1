============================
juliet-cpe integration notes
============================

juliet-cpe is a hard block of 354.24 x 384.48 um that removes the carrier
phase of one 4.5 GBd slice. It contains 16 copies of the hardened test-phase
tile ``cpe_tile`` and no macros, and it builds its own clock trees from its two
clock pins. Samples come in on the west half of the south edge and leave on
the east half, so the equalizer and the demapper abut it from below. Clocks,
resets, the AHB-Lite register port and scan come in on the west edge. The chip
places 16 instances for each carrier.

This note gives the block as *juliet-cpe specification* and the constraints
define it, for release 2.0. Both levels of release 2.0 are routed and signed
off as *Release 2.0, closing pass* records. The outline, pin positions and
bump grid below follow the built tile by the rules of *juliet-cpe
specification*, section Floorplan, and the routed top has them.

The hand-off views in ``handoff/`` are release 2.0's, of both levels, built
at commit 987ec4d (``handoff/commit.txt``), from the layout of the closing
pass.

Measured figures in these notes are release 1.0's, with 12 tiles on a die of
416.88 x 343.44 um, unless a table names a release 2.0 run: the build of both
levels at commit 52f3687 in a fresh clone with an empty build folder, their
sign-off runs and the project's own checks on their routed netlists
(*Release 1.0*). Where a table names the seventh pass, the release build gave
the same figure: it differs from the seventh pass only in the top's route (up
to 20 router passes). Release 2.0's own figures are in the run records of
its passes.

Outline and placement
=====================

================ ===================== ================= =====================
Level            Outline (um)          Routing           Supply pins
================ ===================== ================= =====================
juliet_cpe       354.24 x 384.48       M1 to M7 signals  M9, under the bumps
cpe_tile         75.60 x 75.60         M1 to M5          M5 straps
================ ===================== ================= =====================

The chip must follow these rules when it places an instance:

* Place it unrotated and unmirrored (R0). The south-edge pin order matches the
  neighbors' order only in this orientation.
* Put a VDD bump of the chip's field at (11, 9) um from the die's south-west
  corner (see `Power`_). The M9 supply pins are drawn for that position.
* Keep the block's origin on the 0.048 um grid of the M4 and M5 tracks, so
  that every signal pin lies on a chip track.
* Route no chip signal over the block. M8 and M9 carry the power mesh and
  every lower layer is used, and the abstract blocks them all.

The core keeps 1.08 um to every die edge, so the block needs no halo of its
own and the neighbors can abut it.

Inside, the tiles form four columns by four rows above a band along the south
edge that holds the top's logic, and a strip of 12.96 um along the west edge
holds the register block, the fabric clock's logic and the core clock's root.
Channels between tiles are 10.8 um wide. Every tile's pins face a channel
between rows: rows 0 and 1 share C01 (y = 118.80 to 129.60 um) and rows 2 and
3 share C23 (291.60 to 302.40 um). C12 (205.20 to 216.00 um) has no pins and
carries the core clock's run from the west edge. The band is 43.20 um high.
The columns start at x = 12.96, 99.36, 185.76 and 272.16 um. The top's GDS
takes in the tile's layout by its cell name ``cpe_tile``, so no other cell in
the chip may have that name.

============== =========== =============== ================ =============
Row            Orientation Tiles           y (um)           Pins face
============== =========== =============== ================ =============
0              MX          0 to 3          43.20 to 118.80  C01
1              R0          4 to 7          129.60 to 205.20 C01
2              MX          8 to 11         216.00 to 291.60 C23
3              R0          12 to 15        302.40 to 378.00 C23
============== =========== =============== ================ =============

Each row fills from the array's center line outwards, with tiles 4r and 4r + 1
in the two inner columns and 4r + 2 and 4r + 3 in the west and east columns.

Pin map
=======

All signal pins of the top are placed by ``flow/juliet_cpe/pins.tcl`` on the
die edge, on the track grid (0.012 um + k x 0.048 um). A south pin is a 0.024
x 0.24 um M5 shape, and a west pin a 0.24 x 0.024 um M4 shape. The positions
below are measured from the die's south-west corner and give pin centers.
They were read off the trial floorplan, and the routed top's abstract LEF
(``handoff/juliet_cpe.lef``), which is the authority on them, places the pins
that were compared with this table (the ends of each south group, the first
and last west pins of the band and ``core_clk``) at these positions.
The north and east edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 12 18 20

   * - Edge
     - Pins, in order
     - Layer
     - Pitch
     - Span (um)
     - Faces
   * - south
     - ``in_valid``, ``in_data[0]`` to ``in_data[95]``, west to east (97)
     - M5
     - 1.296 um (27 tracks)
     - x = 26.32 to 150.73, centered at 88.52, the track nearest a quarter
       of the width (88.56)
     - equalizer
   * - south
     - ``out_valid``, ``out_phase[0]`` to ``[5]``, ``out_data[0]`` to
       ``[95]``, west to east (103)
     - M5
     - 1.296 um
     - x = 199.55 to 331.74, centered at 265.64, three quarters
     - demapper
   * - west
     - ``core_rst_n``, ``fab_clk``, ``fab_rst_n``,
       ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hready``, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_en``,
       then ``scan_in`` and ``scan_out`` of bits 32, 33 and 34 in pairs,
       south to north and LSB first (96)
     - M4
     - 0.144 um (3 tracks)
     - y = 2.08 to 15.76, along the band
     - chip fabric
   * - west
     - ``core_clk``
     - M4
     -
     - y = 210.59, the track nearest the center line of C12 (210.60)
     - chip clock
   * - west
     - scan ports of tiles 0 to 7, for tile k ``scan_in[2k]``,
       ``scan_in[2k+1]``, ``scan_out[2k]``, ``scan_out[2k+1]``, south to
       north (32)
     - M4
     - 0.144 um
     - y = 121.93 to 126.40, level with C01
     - tester
   * - west
     - scan ports of tiles 8 to 15, in the same order (32)
     - M4
     - 0.144 um
     - y = 294.73 to 299.20, level with C23
     - tester

The bit order inside ``in_data`` and ``out_data`` (four symbols of XI, XQ, YI
and YQ, symbol 0 in the low bits) is given in *juliet-cpe interface*, section
Bus packing. ``core_clk`` enters at the middle of C12, between rows 1 and 2,
so that its run east to the tiles' clock tree passes no pins. ``fab_clk`` is
at y = 2.22 um, with the AHB pins.

The tile has all its 175 signal pins on its south edge, on M5 shapes of 0.024
x 0.48 um, eight tracks (0.384 um) apart from 4.43 to 71.24 um. From west to
east they carry ``in_data[0]`` to ``[47]``, ``cfg_cos``, ``cfg_sin``,
``in_valid``, ``cfg_enable``, ``core_rst_n``, ``scan_en``, ``scan_in[0]``,
``scan_out[0]``, ``core_clk`` (at 30.54 um), ``scan_in[1]``,
``scan_out[1]``, ``out_wsum``, ``cfg_penalty`` and ``in_data[48]`` to
``[95]``. Its supply pins are the M5 straps, 0.12 um wide at a pitch of 2.976
um, which the top joins from its M6 straps.

Clocks and port budgets
=======================

========= =========== ============ ========================================
Clock     func        shift        Domain
========= =========== ============ ========================================
core_clk  888.9 ps    10 ns        samples, tiles, phase decision, derotator
fab_clk   2.0 ns      10 ns        AHB-Lite registers
========= =========== ============ ========================================

The two clocks are asynchronous to each other and can come from unrelated
sources. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both, and
cells and wires are derated by 5% early and late. Every input is timed as
driven by a BUFx2_ASAP7_75t_R and every output with a load of 5 fF, and no pin
of the design may exceed a transition of 320 ps.

The budgets count from the mean clock arrival inside the block, not from the
clock pin. The Liberty views carry the insertion delay from each clock pin,
so the chip can balance its tree to ``core_clk`` and ``fab_clk`` like any
other sink that has a pin delay. The top's budgets:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Ports
     - Clock
     - Max outside
     - Min outside
     - Left inside the block
   * - ``in_valid``, ``in_data``, ``core_rst_n``
     - core_clk
     - 356 ps input
     - 0 ps
     - 505.9 ps to the input register
   * - ``out_valid``, ``out_data``, ``out_phase``
     - core_clk
     - 356 ps output
     - 0 ps
     - 505.9 ps from the output register
   * - ``ahb_*`` inputs, ``fab_rst_n``
     - fab_clk
     - 1.0 ns input
     - 0 ps
     - 973 ps
   * - ``ahb_*`` outputs
     - fab_clk
     - 1.0 ns output
     - 0 ps
     - 973 ps
   * - ``scan_in``, ``scan_out`` in shift
     - the chain's clock
     - 2.0 ns both ways
     - 0 ps
     - 7,973 ps
   * - ``scan_in``, ``scan_out`` in func
     - none
     - bounded to 1,777.8 ps, no hold check
     -
     -

The functional ports keep these budgets in shift mode. The sample ports go
straight to and from registers, and ``in_valid`` also gates the input
registers straight from the pin.

The tile's budgets split each crossing cycle between the top's wire and the
tile's pin-to-register path. The top keeps 450 ps for the distribution from
its input registers, which we estimate at about 70 ps of clock-to-output and
up to 300 ps of buffered M6 and M7 wire over 536 um at SS, with about 57 ps of
derates and 23 ps left for the route's detour (*juliet-cpe specification*,
section Distribution and return). It keeps 330 ps for the return of the
window sums over up to 414 um into its return register.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Tile ports
     - Mode
     - Max outside
     - Min outside
   * - ``core_rst_n``, ``in_data``, ``cfg_*``
     - func
     - 450 ps input
     - 60 ps
   * - ``scan_in``
     - func
     - 450 ps input
     - 30 ps
   * - ``in_valid``
     - func
     - 470 ps input
     - 60 ps
   * - ``out_wsum``, ``scan_out``
     - func
     - 330 ps output
     - 0 ps
   * - ``core_rst_n``, ``in_valid``, ``in_data``, ``cfg_*``
     - shift
     - 470 ps input
     - 60 ps
   * - ``out_wsum``
     - shift
     - 330 ps output
     - 0 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 2,400 ps both ways
     - 0 ps

``in_valid`` gets 20 ps more than the other inputs, because the top's valid
register that drives it also loads the band's own valid pipeline. The tile's
Liberty views give every signal input a transition limit of 160 ps, which the
top's repair and sign-off hold. Release 1.0's tile was built and signed off
with 30 ps less at each input (420 and 440 ps), for its 519 um run.

Crossings and clock latency
===========================

The two clocks meet only inside the top. Control bits cross through two-flop
synchronizers, and words cross only while a request and acknowledge pair holds
them still. The constraints bound every path between the clocks to one
``core_clk`` period without clock latency and check no hold between them, so
the chip need give those paths no relation of its own.

The core_clk crossings between the top and the tiles rest on the skew
budgets below, which the chip must keep if it rebuilds or edits the top.
Release 2.0 keeps every limit. Each measured figure is release 1.0's, with 12
tiles, from the run named, in flat timing of both routed levels at SS unless
another corner is given.

.. list-table::
   :header-rows: 1
   :widths: 36 14 30 20

   * - Figure
     - Limit
     - Measured
     - Run
   * - core_clk skew over every register of both levels
     - 100 ps
     - 68.4, 54.5 and 51.5 ps at SS, TT and FF
     - seventh pass
   * - skew between the top's crossing registers and the tiles' port
       registers
     - 40 ps
     - 36.7, 35.6 and 38.7 ps at SS, TT and FF
     - seventh pass
   * - share of it: the tiles' clock pins
     - 5 ps
     - 2.8 ps (435.6 to 438.4 ps, clock tree stage's estimate)
     - sixth pass, before routing
   * - share of it: a tile's port and ``out_wsum`` registers
     - 10 ps
     - 19.4 ps (188.7 to 208.1 ps after the tile's clock pin, open)
     - routed tile of the seventh pass
   * - share of it: the top's crossing registers within their window
     - 15 ps
     - 52.6 ps over all of them (605.4 to 658.0 ps); each sits within the
       crossing limit of its own tiles' port registers
     - seventh pass
   * - share of it: derates on the clock paths that the two sides do not
       have in common
     - 10 ps
     - not measured apart
     -
   * - hold at the tile's inputs, counted from the tile's mean clock
       arrival
     - 60 ps
     - hold met over both levels, worst +13.0, +5.8 and +1.5 ps at SS, TT
       and FF
     - seventh pass

The clock latency that the chip balances to is the insertion delay from the
``core_clk`` pin to the block's sample registers, which the Liberty views
carry. In release 2.0 a root buffer in the west strip drives a run east along
C12 from the ``core_clk`` pin to a split node between columns 1 and 2, which
feeds a placed H-tree in each pin channel, C01 and C23. The band's tree is fed
from C01's node (*juliet-cpe specification*, section Clock distribution).
Release 1.0 ran the clock along the band and up the channel between columns 1
and 2 instead, and in flat timing of its seventh pass at SS the clock reached
the top's 510 crossing registers at 605.4 to 658.0 ps and the tiles' 4,044
port registers at 612.5 to 653.8 ps, and every register of both levels at
599.1 to 667.4 ps. Release 2.0's run to the split node is about 190 um and
one buffer shorter, and its insertion will be read off its first clock
tree.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and synchronous, timed as data
inputs of their own clocks with the budgets above. The chip should drive each
from a register on the same clock. Both clocks must run while a reset is
asserted. The two clocks may run at any ratio up to their rated frequencies.

.. list-table::
   :header-rows: 1
   :widths: 24 26 20 30

   * - Reset
     - Sampled low at edge X acts at
     - Minimum width
     - First transfer taken, if last sampled low at edge f
   * - ``core_rst_n`` alone
     - core edge X + 2, on the whole core domain at once
     - 1 core_clk cycle
     - the group sampled at core edge f + 3
   * - ``fab_rst_n`` alone
     - fabric edge X + 1
     - 1 fab_clk cycle
     - the address phase at fabric edge f + 2
   * - both together
     - as each above
     - 8 cycles of each clock of overlap
     - as each above

A core reset alone discards the groups in flight and keeps the last applied
configuration, and a fabric reset alone returns the registers to their
defaults without disturbing the core. Only both together return the core's
working configuration to its defaults. The exact behavior is given in
*juliet-cpe interface*, section Resets.

At power-on:

#. Start ``core_clk`` and ``fab_clk``.
#. Hold ``core_rst_n`` and ``fab_rst_n`` low together for at least 8 cycles
   of each clock.
#. Release both, in either order.
#. Send traffic. The defaults enable the estimator and every tile with the
   default penalties and coefficients, so no register write is needed.
#. To change the configuration, write the working registers, write CTRL with
   APPLY set, and wait for STATUS.APPLY_BUSY to clear.

After a fabric reset alone the registers show their defaults while the core
keeps what it had, so software should apply again to bring them back into
agreement. An apply written in the first few cycles after a fabric reset
starts once the core has answered the reset notice, within 9 T_fab + 9 T_core
of the reset's last cycle.

Power
=====

The chip feeds the block from its bump field. Each rail has a 16 um bump
every 50 um in both directions, the VSS bumps are offset from the VDD bumps by
25 um in x and y, and the field of both rails is centred on the die, with the
first VDD bump at (14.62, 17.24) um from the die's south-west corner. The
block then lands 56 VDD bumps (7 columns by 8 rows) and 49 VSS bumps (7 by
7), each pad inside the die, as the power grid stage reports. Its supply pins are
the M9 straps of each rail under each pad. Release 1.0 put a VDD bump on the
die's center and landed 63 VDD and 48 VSS bumps.

========= ========== ========== ====================================================
Layer     Direction  Width      Pitch and role
========= ========== ========== ====================================================
M9        vertical   1.6 um     three straps of a rail 5 um apart under each of its
                                bump columns, columns 50 um apart, rails 25 um apart
M8        horizontal 1.6 um     rails alternate every 5 um, so every bump row lies
                                on a strap of its own rail
M7        vertical   0.544 um   10.8 um, over the whole die
M6        horizontal 0.288 um   5.4 um, over the whole die, joined to the tiles' M5
M5        vertical   0.12 um    5.4 um in the band and channels, 2.976 um in a tile
M1, M2    horizontal 0.018 um   followpin rails
========= ========== ========== ====================================================

The static IR-drop limit is 3% per rail from the bump pads down, and the drop
ahead of the bumps is the chip's own. The two levels share it, because their
drops add. The measured figures below are release 1.0's. Release 2.0 draws
less over a smaller die with fewer bumps, and its grid is analyzed on the
first floorplan, with the straps widened if the top's drop reads above 2.0%.

======== ============ ================================= =================
Level    Share        Measured                          Run
======== ============ ================================= =================
top      2.25%        1.97% (13.8 mV)                   seventh pass
tile     0.75%        0.188% (1.31 mV)                  seventh pass
both     3%           at most 2.16%                     sum of the two
======== ============ ================================= =================

Standard-cell power at full load is 291.2 mW at TT (243.4 mW at SS), and at
idle and half load it is 7.5% and 55.7% of that at TT (seventh pass, on the
routed netlists and SPEF of both levels with the testbench's activity, every
cell pin annotated). The tiles take 260.7 mW of the full load at TT and the
top's own cells 30.5 mW. These are release 1.0's figures with 12 tiles.
Release 2.0's closing pass measured 267.0 mW at full load at TT (225.8 mW at
SS), with idle at 9.4% and half load at 57.2% of it, in the same way
(*Release 2.0, closing pass*).

Scan
====

Every flop is an ASAP7 SDFH scan flop, and the reset is synchronous, so scan
needs no reset bypass. ``scan_en`` selects shift for both clocks and forces
every clock gate on. The SDFH has only a QN output, so every chain inverts and
a bit shifted through n flops arrives inverted n times. No chain mixes the two
clocks, and no chain passes between the top's clock tree and a tile's, so
there are no lockup latches.

================ ==================================== ========= =====================
Scan bits        Chain                                Clock     Flops (closing pass)
================ ==================================== ========= =====================
2k, 2k + 1       the two chains of tile k (0 to 31)   core_clk  1,005 and 1,006
32, 33           the top's core chains, west and east core_clk  1,651 and 1,652
34               the top's fabric chain               fab_clk   609
================ ==================================== ========= =====================

The 35 chains were planned from the lane draft's flops and the top's
estimate (*juliet-cpe specification*, section Scan), and the flow stitches
them by length; the counts above are the routed netlists' of the closing
pass, as the scan flush read them. Release 1.0 had 27 chains of up to 1,544 flops.

Both clocks shift at up to 100 MHz (10 ns), and capture runs at speed in func.
``scan_en`` is held by case analysis in each mode and is not timed as a
signal, so the tester must settle it before the first shift or capture edge.
In func the scan ports carry no data and are only bounded, as in the budget
table above. Release 1.0's seventh pass flushed a pattern through all 27
chains of the routed netlists, every tile copy included.

================ ====================== ======================= ================
Shift mode       SS                     TT                      FF
================ ====================== ======================= ================
flat, setup      +593.8 ps              +677.9 ps               +726.9 ps
flat, hold       +13.0 ps               +5.8 ps                 +1.5 ps
tile, hold       +15.4 ps               +8.5 ps                 +4.6 ps
================ ====================== ======================= ================

The flat rows are from release 1.0's seventh pass, both routed levels with
every tile copy. The tile row is the seventh pass tile's finishing stage.

Registers
=========

The registers sit behind a 32-bit AHB-Lite slave on ``fab_clk`` with zero wait
states. ``ahb_hreadyout`` is tied to 1, ``ahb_hresp`` to OKAY, and
``ahb_htrans[0]`` is not read. The register map, the apply handshake and the
outcome where requests meet are given in *juliet-cpe interface*, section
Registers.

Views
=====

``make handoff`` writes the views to build/handoff from the routed databases of
both levels, and rebuilds first any stage whose inputs have changed. From a
clean checkout, ``make -k signoff`` builds both levels to GDS, signs each off,
runs the project's own checks and then writes the views, which takes several
hours. Where the tile's sign-off run already exists, ``make -k signoff-top
checks handoff SIGNOFF_TILE_RUN=`` carries on from it. The flow needs OpenROAD
with OpenSTA, OpenROAD-flow-scripts at ``$FLOW_HOME``, Yosys and KLayout, and
the sign-off runs need the machine's ``signoff`` command. The views that a chip
team reads as text are committed in ``handoff/`` with the commit that built
them (``make handoff-folder``), and the GDS and SPEF appear there by size and
SHA-256 only. Both sign-off configurations hold the committed views equal to
a fresh build.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - Files
     - Contents
   * - GDS
     - juliet_cpe.gds, cpe_tile.gds
     - Layout of each level. The top's takes in the tile and the standard
       cells by cell name.
   * - LEF
     - juliet_cpe.lef, cpe_tile.lef
     - Abstracts with pins and bloated obstructions, to M9 for the top and M5
       for the tile.
   * - Liberty
     - juliet_cpe_slow.lib, juliet_cpe_typ.lib, juliet_cpe_fast.lib, and
       the same three for cpe_tile
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own, with propagated clocks and
       no source latency. The SDC that each top model was written from sits
       beside it.
   * - Netlist
     - juliet_cpe.v, cpe_tile.v
     - Routed Verilog with the scan chains, without taps and filler.
   * - SPEF
     - juliet_cpe.spef, cpe_tile.spef
     - One extraction of each level with the platform's rules and via
       resistances, used at every corner.
   * - SDC
     - juliet_cpe_func.sdc, juliet_cpe_shift.sdc
     - Constraints of the top by mode.

The timing views carry each input's setup and hold as a table on the clock
pin's and the input pin's transitions, timed with the block's 5% derates and
a guard of 3 ps, and each output's clock-to-output as a table on the clock
pin's transition and the load, with 1 ps more. The stock model takes ideal
edges and no derates, and on the sixth pass that left the tile's inputs up
to 42.1 ps optimistic against flat timing.

Since the eighth pass (*Eighth pass: the tile's views against flat timing*)
each clock-to-output arc of the tile's views is written twice: once with the
latest path's tables (``when : "in_valid"``), once with the earliest path's,
3 ps earlier still (``when : "!in_valid"``). Liberty has one table of each
kind for an arc, and OpenSTA keeps a second arc between the same pins only
where a condition tells them apart; with both standing, the timer takes the
later for setup and the earlier for hold. The tile's clock-to-output does
not depend on ``in_valid``: the condition only carries the two tables. A
chip flow must not hold the tile's ``in_valid`` constant by case analysis,
or one of the two arcs drops out. The tile's check tables are the larger of
the functional and the shift mode's figures, and its ``scan_in`` setup
figures also the larger of the timing with and without clock latency, since
the top bounds its scan inputs in the functional mode without clock latency.
The top's own views carry the two clock-to-output arcs the same way, on its
``in_valid``.

What is open
============

* The top's own views carry the earliest path's clock-to-output, but no
  check compares them with flat timing pin by pin as
  ``scripts/view_vs_flat.sh`` does for the tile, and their scan ports keep
  the model's own figures, since the functional mode bounds them without
  clock latency.
* Most measured figures in these notes are still release 1.0's, with 12
  tiles (see the opening); release 2.0's are in the run records of its
  passes.
* The tile's port registers spread 12.4 ps at SS on release 2.0's routed
  tile (19.4 ps on release 1.0's), against their budget of 10 ps; the
  crossing skew is met regardless.
* The SDC files take their reference for the budgets from the ``signoff``
  tool's ``at_mean_arrival``, so a chip flow without that tool must put the
  block's mean core_clk and fab_clk arrival in its place.
