====================
juliet-cpe interface
====================

juliet-cpe has a sample port from the equalizer, a corrected-sample port to the
soft demapper, an AHB-Lite register port on the fabric clock, and scan. The
sample ports run on ``core_clk`` and carry one group of four symbols per cycle
with no backpressure. The registers run on ``fab_clk``, which is asynchronous
to ``core_clk``, and reach the core only through an apply. This document gives
what is seen at the ports and registers of the top, ``juliet_cpe``, and of the
hardened tile, ``cpe_tile``. The function behind them is given in *juliet-cpe
specification*. N is the parameter ``NUM_TILES``, which can be 12 to 16 and is
16 in this design.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Pin edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - west
     - Core clock, 1.125 GHz.
   * - core_rst_n
     - in
     - 1
     - core_clk
     - west
     - Core reset, active low, synchronous.
   * - fab_clk
     - in
     - 1
     -
     - west
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``.
   * - fab_rst_n
     - in
     - 1
     - fab_clk
     - west
     - Fabric reset, active low, synchronous.
   * - in_valid
     - in
     - 1
     - core_clk
     - south, west half
     - The group on ``in_data`` is valid.
   * - in_data
     - in
     - 96
     - core_clk
     - south, west half
     - Four symbols from the equalizer (see `Bus packing`_).
   * - out_valid
     - out
     - 1
     - core_clk
     - south, east half
     - The group on ``out_data`` and ``out_phase`` is valid.
   * - out_data
     - out
     - 96
     - core_clk
     - south, east half
     - Four corrected symbols, packed as ``in_data``.
   * - out_phase
     - out
     - 6
     - core_clk
     - south, east half
     - Phase index p with which the group was derotated.
   * - ahb_hsel
     - in
     - 1
     - fab_clk
     - west
     - Slave select.
   * - ahb_haddr
     - in
     - 12
     - fab_clk
     - west
     - Byte address.
   * - ahb_htrans
     - in
     - 2
     - fab_clk
     - west
     - Transfer type. Only NONSEQ and SEQ (bit 1 set) start a transfer.
   * - ahb_hwrite
     - in
     - 1
     - fab_clk
     - west
     - 1 for a write.
   * - ahb_hsize
     - in
     - 3
     - fab_clk
     - west
     - Byte (0), halfword (1) or word (2). Larger values act as a word.
   * - ahb_hwdata
     - in
     - 32
     - fab_clk
     - west
     - Write data, in the data phase.
   * - ahb_hready
     - in
     - 1
     - fab_clk
     - west
     - The previous transfer on the bus has ended.
   * - ahb_hrdata
     - out
     - 32
     - fab_clk
     - west
     - Read data, in the data phase.
   * - ahb_hreadyout
     - out
     - 1
     - fab_clk
     - west
     - Always 1 (zero wait states), also in reset.
   * - ahb_hresp
     - out
     - 1
     - fab_clk
     - west
     - Always 0 (OKAY), also in reset.
   * - scan_en
     - in
     - 1
     - both
     - west
     - 0 in ``func``, 1 in ``shift``. Also forces every clock gate on.
   * - scan_in
     - in
     - 2N + 3
     - both
     - west
     - Chain inputs, 35 for 16 tiles (see `Scan`_).
   * - scan_out
     - out
     - 2N + 3
     - both
     - west
     - Chain outputs.

The equalizer sits below the west half of the block and the demapper below the
east half. Along the west half of the south edge the pins run from west to
east in the order ``in_valid``, ``in_data[0]`` to ``in_data[95]``. Along the
east half they run from west to east in the order ``out_valid``,
``out_phase[0]`` to ``out_phase[5]``, ``out_data[0]`` to ``out_data[95]``. The
neighbors place their pins in the same order.

Bus packing
===========

Symbol k of a group (k = 0 is the earliest in time) occupies
``in_data[24k +: 24]``. Within that slice the components are 6-bit two's
complement values on the scale of the grid levels -21, -7, +7 and +21.

======== ======
Bits     Field
======== ======
5:0      XI
11:6     XQ
17:12    YI
23:18    YQ
======== ======

``out_data`` is packed the same way, with every component in [-32, 31].
``out_phase`` is p in steps of 90/N degrees, from 0 to 4N - 1, and its value
is quadrant x N + tile. With 16 tiles it runs from 0 to 63 in steps of 5.625
degrees, its bits 5:4 are the quadrant and bits 3:0 the tile, and 63 is
quadrant 3 and tile 15 (354.375 degrees). For other N it is not a bit field.

Sample ports
============

A group is taken at every core edge at which ``in_valid`` is sampled high,
and ``in_data`` is ignored otherwise. The group leaves with ``out_valid``
sampled high exactly 20 edges later, whatever the load. ``out_data`` and
``out_phase`` hold their last values while ``out_valid`` is low, and are not
defined before the first group after power-on has left. Groups leave in the
order they arrived, one per cycle at most, so the output has the same gaps as
the input.

The phase decision of a group depends on the groups up to four cycles before
and after it, and on the configuration as described in `Configuration
loads`_. Two groups affect each other's windows only if both were taken since
the same core reset.

Registers
=========

The registers sit behind a 32-bit AHB-Lite slave on ``fab_clk`` with zero wait
states. An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are all 1. Every transfer completes with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 10 14 42

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Field
   * - 0x000
     - CTRL
     - 0
     - RW
     - 1
     - EST_EN, the estimator enable.
   * -
     -
     - 1
     - W1
     - 0
     - APPLY. Writing 1 requests an apply. Reads 0.
   * -
     -
     - 15:2
     - RO
     - 0
     - Reserved.
   * -
     -
     - 31:16
     - RW
     - N ones
     - TILE_EN, bit 16 + k enables tile k. Bits for k >= N read 0 and ignore
       writes.
   * - 0x004
     - STATUS
     - 0
     - RO
     - see below
     - APPLY_BUSY, an apply is pending or in its handshake.
   * -
     -
     - 1
     - RO
     - see below
     - CORE_RESET, the core is in reset: its reset register, low from edge
       X + 1 to edge f + 2 of `Core reset`_, seen through a two-flop
       ``fab_clk`` synchronizer. It follows two to three ``fab_clk`` cycles
       late and can miss a core reset shorter than one ``fab_clk`` cycle.
   * -
     -
     - 31:2
     - RO
     - 0
     - Reserved.
   * - 0x008
     - PHASE
     - 5:0
     - RO
     - 0
     - The latest phase index p from the core.
   * -
     -
     - 31:6
     - RO
     - 0
     - Reserved.
   * - 0x00C
     - PENALTY0
     - 7:0
     - RW
     - 0
     - Penalty of shell 0.
   * -
     -
     - 15:8
     - RW
     - 16
     - Penalty of shell 1.
   * -
     -
     - 23:16
     - RW
     - 32
     - Penalty of shell 2.
   * -
     -
     - 31:24
     - RW
     - 48
     - Penalty of shell 3.
   * - 0x010
     - PENALTY1
     - 7:0
     - RW
     - 64
     - Penalty of shell 4.
   * -
     -
     - 31:8
     - RO
     - 0
     - Reserved.
   * - 0x040 + 4k
     - COEF[k], k < N
     - 6:0
     - RW
     - table
     - COS of tile k, 7-bit two's complement.
   * -
     -
     - 7
     - RO
     - 0
     - Reserved.
   * -
     -
     - 14:8
     - RW
     - table
     - SIN of tile k, 7-bit two's complement.
   * -
     -
     - 31:15
     - RO
     - 0
     - Reserved.

The reset values are loaded by a fabric reset. "table" is the default
coefficient table for N in *juliet-cpe specification*, section Rotation.
Penalties are unsigned. COS and SIN read back as written, without sign
extension. After a fabric reset STATUS reads CORE_RESET as the core's state,
and APPLY_BUSY reads 0 once the core's acknowledge of any earlier apply has
dropped, and 1 until then.

With 16 tiles COEF[0] to COEF[15] fill 0x040 to 0x07C and TILE_EN takes all
of CTRL's bits 31:16. After a fabric reset the registers read:

========= ============ ============================================
Offset    Register     Value
========= ============ ============================================
0x000     CTRL         0xFFFF0001
0x00C     PENALTY0     0x30201000
0x010     PENALTY1     0x00000040
0x040     COEF[0]      0x0000003F (63, 0)
0x044     COEF[1]      0x0000063F (63, 6)
0x060     COEF[8]      0x00002D2D (45, 45)
0x07C     COEF[15]     0x00003F06 (6, 63)
========= ============ ============================================

CTRL, PENALTY0, PENALTY1 and COEF[k] are the working registers. Writing them
changes nothing in the core until an apply.

Writes and reads
----------------

A write takes ``ahb_hwdata`` in the data phase and takes effect at the edge
that ends the data phase. It updates only the byte lanes that ``ahb_haddr[1:0]``
and ``ahb_hsize`` select, by the usual little-endian AHB lane rules, and lane b
takes ``ahb_hwdata[8b +: 8]``.

=========== ===================== =====================
hsize       Lanes written         Address bits used
=========== ===================== =====================
0 (byte)    lane haddr[1:0]       haddr[1:0]
1 (half)    lanes 1:0 or 3:2      haddr[1]
2 or more   all four              none
=========== ===================== =====================

An AHB master aligns every transfer, so the address bits that the table leaves
unused are 0 in normal operation. A misaligned or wider transfer still writes
exactly the lanes above.

A read returns the whole 32-bit register in the data phase, from the address
registered in the address phase, whatever ``ahb_hsize`` is. Outside a read's
data phase ``ahb_hrdata`` is 0.

Apply
-----

Software writes the working registers and then writes CTRL with APPLY = 1. The
same write also updates EST_EN and TILE_EN, and the apply takes a snapshot of
every working register at the edge after the write, so it carries that write's
fields too. A write that takes effect at the snapshot's own edge is not in the
snapshot, and the next apply carries it. The fabric copies the snapshot into a
transfer register and raises a request. The core sees the request through a two-flop synchronizer, loads its
working configuration from the transfer register at that edge (edge L in
`Configuration loads`_), and raises an acknowledge at edge L + 18, when the
last of its delayed copies has taken the new values, so that a later load
cannot overtake one in progress. The fabric sees the acknowledge through its
own synchronizer and drops the request, the core drops the acknowledge when it
sees the request low, and the apply ends when the fabric sees the acknowledge
low. The apply ends between 2 T_fab and 7 T_fab + 4 T_core after edge L + 18,
and a pending apply starts then. APPLY_BUSY is 1 from the write of APPLY until
that end. At the nominal clocks it reads 0 again 14 to 16 ``fab_clk`` cycles
after the write takes effect (the edge that ends the write's data phase), 15
to 17 cycles after its address phase: the request rises one ``fab_clk`` edge
after the write, L is the third core edge after that, the acknowledge rises at
L + 18, the fabric drops the request at its second edge after the first one
that sees the acknowledge, the core drops the acknowledge at its third edge
after the request falls, and APPLY_BUSY falls when the fabric's second
synchronizer flop takes that: 27.6 to 33.3 ns after the write in all, so at
the 14th to the 16th ``fab_clk`` edge after it.

The core loads each request once. It marks a request as taken when it loads it
and clears the mark only when it sees the request low, so it never loads the
same request twice, and it loads only at the third edge after the request
rose or later, never on a request that has dropped before its synchronizer.

The transfer register has no reset and changes only while no request is
outstanding, so the core always loads a whole snapshot.

After a fabric reset neither crossing starts a new request until the core has
seen every request low. The reset raises a notice to the core, which the core
echoes back through a synchronizer on each side. The notice drops once the
fabric sees the echo, and the crossings start again when the fabric sees the
echo drop. A notice rises only once the echo of the one before has dropped,
so a reset that comes while the last echo is still up waits for it. The first
new request rises at most 9 T_fab + 9 T_core after the last edge at which the
fabric reset acts (26.0 ns at the nominal clocks). An apply written in that
time waits as pending and starts when the notice is over.

Phase readout
-------------

The core's phase holding register loads p whenever no phase request is
outstanding, and crosses to PHASE through its own four-phase handshake. PHASE
is therefore always a whole value that p had a few ``fab_clk`` cycles earlier,
and a read never waits on the core. The lag is at most one pass of the
handshake and the next request and acknowledge, three synchronized edges of
``fab_clk`` and two of ``core_clk`` each within three edges of its clock,
plus the core edge at which the holding register takes p:

::

   lag  <=  ceil((9 T_fab + 7 T_core) / T_core) + 1  core edges

which is 29 core edges at the nominal clocks.

The readout's side in the core has no reset, so a core reset does not disturb
the handshake. Its holding register follows p through the reset, and p is 0
from the edge at which the reset acts. The bound therefore holds across a core
reset, counted from that edge: PHASE reads a value of p from before the reset
for at most the lag, and 0 after that until p changes again.

A fabric reset clears PHASE to 0 and withdraws the readout's request. PHASE
reads 0 until the first readout after the reset notice (see `Apply`_) crosses,
at most 12 T_fab + 12 T_core after the last edge at which the fabric reset
acts (34.7 ns at the nominal clocks). The first value to cross is as recent
as any other, a value that p had within the bound above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - APPLY written while APPLY_BUSY is 1
     - Remembered as one pending apply. It starts when the current handshake
       ends and takes its snapshot then, so it carries every write made before
       it starts. Further applies while one is pending merge with it.
   * - A working register written while a transfer is in flight
     - Only the working register changes. The transfer keeps its snapshot, and
       the next apply carries the new value.
   * - PHASE read as p changes in the core
     - Either the old or the new value, always whole.
   * - A read in the cycle after a write to the same register (its address
       phase during the write's data phase)
     - The new value.
   * - A byte or halfword write
     - Only the selected lanes change. APPLY is in lane 0, so a write that
       leaves lane 0 out never requests an apply.
   * - A write to STATUS, PHASE or a reserved field
     - Ignored.
   * - An unmapped address (0x014 to 0x03C, 0x080 upward, and COEF[k] for
       k >= N, which is none with 16 tiles)
     - Reads 0. Writes are ignored. The response is OKAY.
   * - APPLY written while the core is in reset
     - The core takes no apply in reset, so the handshake waits. The apply
       completes after the core leaves reset.
   * - A core reset during a handshake
     - Neither handshake sees it. A load that the core has already taken runs
       on through the reset, every part of it applies from edge L as in
       `Configuration loads`_, and the acknowledge rises at L + 18 and drops as
       usual. A request that the core had not yet taken is loaded at the first
       edge after the reset allowed by `Configuration loads`_. The core never
       loads a request twice. The phase readout goes on through the reset.
   * - A fabric reset during a handshake
     - The request drops and the pending apply is cancelled. The core has
       loaded either the whole snapshot or nothing, never part of it, and does
       not acknowledge a request that dropped before its copies had loaded. A
       new apply waits for the reset notice (see `Apply`_) and until the core's
       acknowledge has dropped, because the fabric's acknowledge synchronizer
       has no reset. The readout's request drops too, and PHASE reads 0 until
       the next readout crosses.
   * - Both resets together
     - Registers and working configuration both return to their defaults. A
       load in progress is abandoned, and every part of the configuration in
       the core is cleared to its default at one edge. After that the core
       loads nothing until it has seen the request low, so a snapshot whose
       request the fabric reset withdrew is never loaded.
   * - A transfer with ``ahb_hsel``, ``ahb_htrans[1]`` or ``ahb_hready`` low
     - Not taken. Nothing changes.

A fabric reset alone returns the registers to their defaults but leaves the
core's working configuration as it was. The two then differ until software
applies again.

Configuration loads
===================

A configuration loaded into the core at edge L applies to every group whose
``in_valid`` is sampled at edge L or later, and to cycle L onward for the
eligibility history of the mask. Groups sampled before L use the old
configuration. A group's ``out_data`` and ``out_phase`` are therefore bit-exact
against the reference model given the edge L of each apply, and the window of
a group near L can mix scores made with the old and the new configuration.
Edge L follows the CTRL write by the handshake's synchronizer delays. The
write takes effect at the ``fab_clk`` edge that ends its data phase, and the
apply's snapshot and request follow at the next ``fab_clk`` edge, or once the
reset notice of `Apply`_ is over if a fabric reset came just before. The core's
two synchronizer flops take the request at the next two ``core_clk`` edges,
and L is the third, provided ``core_rst_n`` is high two edges before it.
Otherwise L is the first later edge at which ``core_rst_n`` was high two edges
before and at least 19 edges have passed since the previous L. Software sees L
only as a time a few ``fab_clk`` cycles after the write (5 or 6 core edges
after the write takes effect, at the nominal clocks).
The rule holds exactly across a core reset alone, which neither cancels nor
delays a load that the core has taken.

Resets
======

Each reset is synchronous and active low, and is sampled at every edge of its
own clock. Both clocks must run while a reset is asserted. Either clock may
stop while no reset is asserted. The crossings then wait for it, and PHASE is
older by the pause.

The crossings work at any ratio of the two clock periods, as long as neither
clock runs faster than its rated period (888.9 ps and 2.0 ns), because the
crossing paths are timed at those periods. No handshake relies on a pulse
being long enough to be seen: every request, acknowledge and reset notice is a
level that stays until the other side has answered it.

Core reset
----------

If ``core_rst_n`` is sampled low at edge X, the reset acts at edge X + 2 on the
whole core domain at once.

* A group whose ``in_valid`` is sampled at edge c is ignored if ``core_rst_n``
  was low at edge c - 2.
* A group sampled at edge c reaches the output only if ``core_rst_n`` is high
  at every edge from c - 2 to c + 17. Every other group in flight is
  discarded, and ``out_valid`` is low from the edge at which the reset acts
  until a group taken after the reset leaves.
* If ``core_rst_n`` was last sampled low at edge f, the first group taken is
  the one sampled at edge f + 3.
* ``out_data`` and ``out_phase`` do not load at the edge at which the reset
  acts, so they keep the values of the last group that left before it.
* The minimum width is one ``core_clk`` cycle.

After a core reset alone p = 0, the tie flag is set, and the working
configuration is the one last applied. The registers, the fabric and an apply
in progress go on as described in `Where requests meet`_. PHASE reads 0 once
the readout has crossed.

Fabric reset
------------

If ``fab_rst_n`` is sampled low at edge Y, the reset acts at edge Y + 1.

* While the fabric is in reset, ``ahb_hreadyout`` stays 1, ``ahb_hresp`` stays
  0, and no address phase is taken.
* If ``fab_rst_n`` was last sampled low at edge f, the first address phase
  taken is at edge f + 2.
* The minimum width is one ``fab_clk`` cycle.

After a fabric reset alone the registers hold their reset values, PHASE reads
0 until the next readout crosses, and no apply is pending. The core and its
traffic are not disturbed.

Both resets
-----------

The working configuration returns to its defaults only while both resets are
asserted together. At power-on both resets must be held low together for at
least 8 cycles of each clock with both clocks running. A shorter overlap may
leave the working configuration as it was, or clear it. Either way every part
of it is cleared together or none is, because the working registers, the lag
timer and every delayed copy take one registered sample of the two resets.
Resets that do not overlap at the pins, such as a fabric reset that begins as
a core reset ends, behave as two resets alone for the crossings. An overlap
at the pins that is shorter than the power-on rule is outside what the
crossings are specified for. The core clears the reset notice's echo once it
has seen both resets for four edges, and an overlap that ends just then can
end the notice before the core has seen it, so a request could rise before
the core has seen the last one low.

Timing budgets
==============

Budgets count from the mean clock arrival at the port registers. Every input
is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF. The setup and
hold uncertainties are those of *juliet-cpe specification*, section Clocks and
resets.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Ports
     - Clock
     - Delay outside
     - Left inside the block
   * - in_valid, in_data
     - core_clk
     - 356 ps input
     - 505.9 ps from pin to input register, setup included
   * - out_valid, out_data, out_phase
     - core_clk
     - 356 ps output
     - 505.9 ps from output register clock to pin
   * - ahb_* inputs
     - fab_clk
     - 1.0 ns input
     - 973 ps
   * - ahb_* outputs
     - fab_clk
     - 1.0 ns output
     - 973 ps
   * - scan_in, scan_out in ``shift``
     - core_clk, fab_clk at 10 ns
     - 2.0 ns both ways
     - 7,973 ps
   * - scan_in, scan_out in ``func``
     - none
     - none
     - bounded to 1,777.8 ps

In ``func`` the scan ports carry no data, since ``scan_en`` is 0 and no scan
flop takes ``scan_in``. They are bounded there like asynchronous pins, without
clock latency and without a hold check, to two core periods. The longest of
them run from the east column's tiles across the array to the west edge.

The sample and corrected-sample ports go straight to and from registers, and
``in_valid`` gates the input registers straight from the pin. ``core_rst_n`` and
``fab_rst_n`` are timed as data inputs of their own clocks and go straight to
a pin register. In ``shift`` both clocks run at 10 ns.

Tile ports
==========

The top drives tile k with coefficient word k, so the tile has no parameters.
Every tile input goes straight to an ungated port register, ``core_rst_n``
included, and ``out_wsum`` leaves straight from a register. Each ``cfg_*``
input and ``in_valid`` drives four port flops, one for each symbol lane, and
every other input drives one. Every pin is on the
tile's south edge. Edges below are the tile's own port-register edges.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 61

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock.
   * - core_rst_n
     - in
     - 1
     - core_clk
     - Core reset from the top's pin register. Sampled low at edge e, it acts
       at edge e + 1.
   * - in_valid
     - in
     - 1
     - core_clk
     - Group valid, from the top's input register.
   * - in_data
     - in
     - 96
     - core_clk
     - Group samples, packed as the top's ``in_data``.
   * - cfg_cos
     - in
     - 7
     - core_clk
     - Cosine coefficient, sampled with the group that it rotates.
   * - cfg_sin
     - in
     - 7
     - core_clk
     - Sine coefficient, sampled with the group that it rotates.
   * - cfg_penalty
     - in
     - 40
     - core_clk
     - Penalty table, ``[8s +: 8]`` for shell s. The value sampled at edge
       e + 3 scores the group sampled at edge e.
   * - cfg_enable
     - in
     - 1
     - core_clk
     - Mask bit of this tile. A group sampled at edge e is processed when
       ``cfg_enable`` was sampled 1 at any of the edges e - 4 to e.
   * - out_wsum
     - out
     - 16
     - core_clk
     - Window sum of the group sampled at edge e, from edge e + 12 until the
       next valid group's sum replaces it.
   * - scan_en
     - in
     - 1
     - both
     - Scan enable.
   * - scan_in
     - in
     - 2
     - core_clk
     - Inputs of the tile's two chains.
   * - scan_out
     - out
     - 2
     - core_clk
     - Outputs of the tile's two chains.

The tile has no output valid. The top knows from its own valid pipeline when
``out_wsum`` carries a sum, and samples it into its return register at that
edge.

The tile's port budgets split each crossing cycle with the top, and count
from the mean clock arrival at the tile's registers. In ``shift`` every
functional input takes 470 ps and 60 ps, ``out_wsum`` keeps its ``func``
budget, and the scan ports are timed as below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Ports
     - Mode
     - Delay outside, max
     - Delay outside, min
   * - core_rst_n, in_data, cfg_cos, cfg_sin, cfg_penalty, cfg_enable
     - func
     - 450 ps input
     - 60 ps input
   * - in_valid
     - func
     - 470 ps input
     - 60 ps input
   * - out_wsum
     - func
     - 330 ps output
     - 0 ps output
   * - scan_in
     - func
     - 450 ps input
     - 30 ps input
   * - scan_out
     - func
     - 330 ps output
     - 0 ps output
   * - scan_in
     - shift
     - 2,400 ps input
     - 0 ps input
   * - scan_out
     - shift
     - 2,400 ps output
     - 0 ps output

``in_valid`` gets 20 ps more than the other inputs because the top's valid
register that drives it also loads the top's own valid pipeline. Every tile
input is driven by a BUFx2_ASAP7_75t_R and ``out_wsum`` drives 5 fF in the
tile's own constraints.

Scan
====

``scan_in[2k+1:2k]`` and ``scan_out[2k+1:2k]`` connect straight to the two
chains of tile k. Bits 2N and 2N + 1 are the top's two ``core_clk`` chains, and
bit 2N + 2 is the top's ``fab_clk`` chain. With 16 tiles the tiles' chains are
bits 0 to 31, the top's ``core_clk`` chains bits 32 and 33, and its
``fab_clk`` chain bit 34. In ``shift`` ``scan_en`` is 1 and
both clocks run at up to 100 MHz. Every chain inverts (see *juliet-cpe
specification*, section Scan).
