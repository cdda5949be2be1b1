========================
juliet-cpe specification
========================

juliet-cpe estimates and removes the carrier phase of one 4.5 GBd slice of a
72 GBd dual-polarization stream. Every core cycle it takes a group of four 4D
symbols from the equalizer, scores them against N test phases in parallel,
picks the phase whose decisions fit best over a 16-symbol window, and sends the
derotated symbols with their phase index to the soft demapper. The block runs
at 1.125 GHz in ASAP7 and must close at SS, 0.63 V, 100 C.

The design has two levels. The test-phase tile ``cpe_tile`` is hardened once
and placed N times. The top ``juliet_cpe`` holds the sample path, the phase
decision, the derotator and the registers. There are no macros. N is the
parameter ``NUM_TILES``, which can be 12 to 16 and is 16 in this design (see
`Tile count`_). The rules below hold for any N in that range. Throughput is one
group every cycle whatever N is, and the latency is fixed at 20 cycles.

The ports, the register map and the cycle-exact behavior of resets and
transfers are specified in *juliet-cpe interface*.

This is release 2.0, whose RTL is that of commit 1bb5e34. It computes each
lane's metric in shell form and has 16 tiles in a four-by-four array.
Release 1.0, with 12 tiles, was built from the RTL of commit 2deeff5 and
signed off at commit 52f3687. Release 2.0's tile is synthesized and
floorplanned at 75.60 um (see `Floorplan`_) and the rest of its layout is
being built, so its cell counts and the top's floorplan are planned, from
*Release 2.0 plan* and the lane draft that it was estimated from. A later
change to rtl/ needs a reason from a report, a review or a failing test, named
in its commit.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - Unit
     - Level
     - Function
     - Cells (synthesis, planned)
   * - cpe_tile
     - tile
     - port registers, rotation, symbol metric and window for one test phase
     - about 21,900 each
   * - rotator
     - tile
     - four products and two rounded sums per (I, Q) pair
     -
   * - metric unit
     - tile
     - inner squares, sorted outer magnitudes, shell terms and their lowest,
       giving the lowest of the 16 scores
     -
   * - window
     - tile
     - half-group sums, nearest-valid selection, saturating window sum
     -
   * - sample path
     - top
     - input registers, distribution to the tiles, delay line
     -
   * - argmin and unwrap
     - top
     - return registers, lowest eligible window sum, quadrant tracking, phase
       index, coefficient select
     -
   * - derotator
     - top
     - products and rounded sums for the four symbols, quadrant turn,
       saturation
     -
   * - configuration
     - top
     - working configuration and its delayed copies
     -
   * - register block
     - top
     - AHB-Lite slave, working registers, phase readout
     -
   * - crossings
     - top
     - request and acknowledge synchronizers, qualified transfers
     -
   * - top total
     - top
     -
     - about 24,300

Data
====

A symbol has four 6-bit two's complement components, XI, XQ, YI and YQ.
Symbol k of a group (k = 0 is the earliest) occupies ``in_data[24k +: 24]``
with XI in bits 5:0, XQ in 11:6, YI in 17:12 and YQ in 23:18 of its slice. The
corrected samples on ``out_data`` are packed the same way.

Each dimension of the DP-16QAM grid has the levels -21, -7, +7 and +21. The
equalizer scales its output to this grid. A corner point then has a radius of
29.7, so it stays inside the 6-bit range at any carrier phase.

Test-phase arithmetic
=====================

Every operation below is exact in integers, so the RTL and the reference model
agree bit for bit.

Rotation
--------

Tile k owns the test phase theta_k = k x 90 / N degrees. Its coefficients c and
s are 7-bit two's complement with a scale of 64. Rotating a pair (I, Q) by
-theta gives

::

   I' = (I*c + Q*s + 32) >>> 6
   Q' = (Q*c - I*s + 32) >>> 6

where ``>>>`` is an arithmetic shift, that is a floor division by 64, so every
result rounds half up. Each product needs 13 bits and each sum 14. For any
register values the results lie in [-63, 64], so the tile keeps them whole in 8
bits and never saturates. The rotation takes two stages, the products and then
the rounded sums. The four products of a pair are held on two gated clocks of
26 flops each, to keep every gate within its load. The derotator in the top has
its own products and sums and does not reuse the tile's rotator, because its
sums must pass the quadrant turn and the saturation before the output
register.

The default coefficients are 63 cos theta_k and 63 sin theta_k, rounded half up
in exact arithmetic. Four entries fall on exactly 31.5 and round to 32 (N = 12
at k = 4 and 8, N = 15 at k = 5 and 10). Floating-point evaluation can give 31
there, so the RTL and the model hold the table as integers. Each cell gives
(c, s).

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 14 14 14

   * - k
     - N = 12
     - N = 13
     - N = 14
     - N = 15
     - N = 16
   * - 0
     - 63, 0
     - 63, 0
     - 63, 0
     - 63, 0
     - 63, 0
   * - 1
     - 62, 8
     - 63, 8
     - 63, 7
     - 63, 7
     - 63, 6
   * - 2
     - 61, 16
     - 61, 15
     - 61, 14
     - 62, 13
     - 62, 12
   * - 3
     - 58, 24
     - 59, 22
     - 59, 21
     - 60, 19
     - 60, 18
   * - 4
     - 55, 32
     - 56, 29
     - 57, 27
     - 58, 26
     - 58, 24
   * - 5
     - 50, 38
     - 52, 36
     - 53, 34
     - 55, 32
     - 56, 30
   * - 6
     - 45, 45
     - 47, 42
     - 49, 39
     - 51, 37
     - 52, 35
   * - 7
     - 38, 50
     - 42, 47
     - 45, 45
     - 47, 42
     - 49, 40
   * - 8
     - 32, 55
     - 36, 52
     - 39, 49
     - 42, 47
     - 45, 45
   * - 9
     - 24, 58
     - 29, 56
     - 34, 53
     - 37, 51
     - 40, 49
   * - 10
     - 16, 61
     - 22, 59
     - 27, 57
     - 32, 55
     - 35, 52
   * - 11
     - 8, 62
     - 15, 61
     - 21, 59
     - 26, 58
     - 30, 56
   * - 12
     -
     - 8, 63
     - 14, 61
     - 19, 60
     - 24, 58
   * - 13
     -
     -
     - 7, 63
     - 13, 62
     - 18, 60
   * - 14
     -
     -
     -
     - 7, 63
     - 12, 62
   * - 15
     -
     -
     -
     -
     - 6, 63

Candidates and scores
---------------------

For each rotated component r the tile takes the two nearest grid levels. These
are {-21, -7} when r < -7, {+7, +21} when r > +7, and {-7, +7} otherwise, so a
value exactly on -7 or +7 takes the inner pair.

The 16 candidates of a symbol are numbered j = 0 to 15. Bit b of j picks the
upper level of dimension b (b = 0 for XI, 1 for XQ, 2 for YI, 3 for YQ). The
shell of a candidate is the number of its levels at -21 or +21 (0 to 4). Its
score is the sum of the four squared distances plus the penalty of its shell,
an unsigned 8-bit value. The largest score is 4 x 57^2 + 255 = 13,251, so 14
bits hold it exactly.

The symbol metric is the lowest of the 16 scores. Only the value travels on.
Ties among candidates would go to the lower index, but because no index is
kept the rule has no visible effect.

The default penalties are listed below. ``cfg_penalty[8s +: 8]`` carries the
penalty of shell s.

======= === === === === ===
Shell    0   1   2   3   4
======= === === === === ===
Penalty  0  16  32  48  64
======= === === === === ===

Shell form
----------

The tile never forms the 16 scores. It finds their lowest from each
component's magnitude m = \|r\|, 0 to 64. The nearer inner level is +7 or -7
on the side of r, at the squared distance I = (m - 7)^2. When m > 7 the
component's pair also holds an outer level, and taking it adds (m - 21)^2 -
(m - 7)^2 = 392 - 28 m and one to the shell. When m <= 7 both levels are
inner, and the farther never gives a lower score. The best candidate of shell
s therefore takes the outer level of the s components of largest m above 7.
We set u = m when m > 7 and u = 0 otherwise, sort the four u from the largest
down, and let U_s be the sum of the s largest (U_0 = 0). Then

::

   metric = (I_0 + I_1 + I_2 + I_3) + min over s = 0..4 of ( P[s] + 392 s - 28 U_s )

where P[s] is the penalty of shell s. This equals the lowest of the 16 scores
for every input and every penalty table. The argument, with cases worked both
ways, is in *Release 2.0 plan*, section The lane in shell form (Why it equals
the 16-candidate minimum). The zero for m <= 7 is what makes it hold. A shell
that needs more components above 7 than there are still gets a term, and
with u = 0 for each missing component that term is at least 137 above the
term of a shell that exists, so it never gives the minimum. With u = m it
could. For r = (7, 0, 0, 0) and the penalties 255, 0, 0, 0, 0 the metric is
402 (shell 0, 147 + 255), and u = m would give 343.

The magnitude m takes 7 bits and I takes 12. The sum of the four I is at
most 12,996 (14 bits), U_s at most 256 (9 bits), and a term lies between
-5,600 and 1,823, 14 bits in two's complement. The metric equals a
candidate's score, so it lies in [0, 13,251], and the last addition is taken
modulo 2^14. Nothing saturates.

The metric unit (``cpe_metric``) takes four stages. Stage 5 forms the
magnitudes, the inner squares and the u, and sorts the u with five
compare-exchanges of 7 bits beside the squares. Stage 6 adds the four squares
and forms the five terms from the prefix sums of the sorted u and the
penalties. Stage 7 takes the lowest term, and stage 8 adds the sum of the
squares. The unit keeps no candidate index.

Window
======

The tile first forms two half-group sums for each valid group, the lower half
(metrics of symbols 0 and 1) and the upper half (symbols 2 and 3), each 15 bits
exact. Their sum is the group sum, 16 bits exact.

The window of a valid group t holds the 16 valid symbols nearest its center.
We search up to four cycles back and four cycles ahead. Let P1 and P2 be the
nearest and the next nearest valid groups in cycles t-1 to t-4, and N1 and N2
the same in cycles t+1 to t+4. The window sum is

::

   W(t) = min(65535, G(t) + G(P1) + U(P2) + G(N1) + L(N2))

where G is a group sum, U an upper half and L a lower half. A term whose group
does not exist is left out. At full load the window covers symbols 4t-6 to
4t+9. At half load (valid every other cycle) it covers the upper half of t-4,
groups t-2, t and t+2, and the lower half of t+4. Where fewer valid groups lie
within reach, for example at the ends of a burst, the window holds fewer
symbols. Every tile sees the same window shape, so the argmin still compares
like with like. A group counts in the window of another group only if both
were accepted since the same core reset, because a core reset clears the valid
pipeline.

With 6-bit inputs the saturation never acts. The distance of a rotated pair to
its nearest pair of levels is at most 43^2 + 7^2 = 1,898, at (64, 0), so a
symbol metric is at most 2 x 1,898 + 255 = 4,051 and a window sum at most 16 x
4,051 = 64,816, below 65,535. The testbench's extremes run reaches 64,816 with
every coefficient at -64, every penalty at 255 and every component at -32, but
no test of the block can observe the saturation itself. The saturating adder
is kept, so that the window sum is defined for any sum of terms.

In hardware each term is selected by its own valid bit at the adder, because a
held register repeats a stale value. The window register loads on the valid of
the center group. The tile adds the past part, G(P1) + U(P2), one cycle early,
as the center group moves into place, so the last stage adds only the center
group, that part, G(N1) and L(N2) before it saturates.

Phase decision
==============

Eligibility and drain
---------------------

A tile is masked through its bit of the tile enable mask. Tile k is eligible
for group t when its mask bit was 1 in the configuration of every cycle from
t-4 to t, counting cycles whether valid or not. A masked tile therefore leaves
the argmin at the first group of the new configuration, and a tile that is
enabled again rejoins 4 cycles after its first enabled cycle, when its whole
window comes from cycles in which it was running. The masked state is a flag
at the argmin, never a forced window sum, and the top checks it with two
delayed copies of the mask (see `Configuration`_).

Inside the tile, a group's stages are clocked when the group is valid and the
mask bit was 1 in any of the last five cycles (the group's own cycle and the
four before it, as seen at the tile's port register). Groups that were already
inside the tile when it was masked, and the look-ahead that the last windows
need, therefore still complete and the last eligible windows are exact. After
that the tile's stage clocks stop. The mask never stops the tile's valid
pipeline, its reset registers or its port registers.

Argmin
------

Among the eligible tiles the top picks the lowest W(t), with ties going to the
lower index. It takes the lowest of each four tiles and then of the groups of
four, all four groups full with 16 tiles. It passes on the winner k and a flag
that some tile was eligible.

A decision group is a valid group whose configuration has the estimator
enabled and that has at least one eligible tile. Only decision groups change
the unwrap state. With every tile masked, or with the estimator disabled, the
phase index holds and the samples are still derotated by it.

Quadrant unwrap
---------------

The unwrap keeps a phase index p from 0 to 4N-1, counted in steps of 90/N
degrees (0 to 63 in steps of 5.625 degrees for 16 tiles), and a flag
``tie_held``. A core reset sets p = 0 and ``tie_held`` = 1.
For a decision group with winner k we let d = (k - p mod N) mod N, the number
of steps forward from the tile of p to tile k. The new state is then:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Condition
     - New p
     - New ``tie_held``
   * - 2d < N
     - (p + d) mod 4N
     - 0
   * - 2d > N
     - (p - (N - d)) mod 4N
     - 0
   * - 2d = N and ``tie_held`` = 0
     - p (holds)
     - 1
   * - 2d = N and ``tie_held`` = 1
     - N x (p div N) + k
     - 0

In words, p moves to the value congruent to k modulo N that lies nearest to it
on the circle of 4N steps. A jump of exactly N/2 steps (possible for even N)
has two nearest values and is a tie. We hold p through one tie, so a single
outlier cannot slip the quadrant. The first tie after a reset, or a second tie
in consecutive decision groups, keeps the quadrant and takes tile k. Without
that second rule a steady carrier exactly half way round would hold p for
ever. For example, with N = 16, p = 0 after reset and a carrier near 45
degrees, tile 8 wins every group, and the samples would stay 45 degrees wrong.
A non-decision group changes neither p nor ``tie_held``, so decision groups
count as consecutive across idle cycles and across groups in which the
estimator was disabled or every tile masked.

The index is quadrant x N + tile. With 16 tiles it is the bit field
{quadrant, tile}, so p mod 16 and p div 16 are its low four and high two bits,
p = 63 is quadrant 3 and tile 15, and a tie is a jump of exactly 8 steps. For
other N it is not a bit field. ``out_phase`` carries the p after the group's
own decision, which is the p used to derotate that group.

Derotation
==========

The top derotates each delayed sample by the phase of its own group. With t =
p mod N and q = p div N, each (XI, XQ) and (YI, YQ) pair is rotated by -theta_t
with the coefficients that tile t had in that group's configuration, by the
same formula as in the tile. The result (I', Q') is turned by -90 q degrees as
below, and each component is then saturated to [-32, 31].

=== ================
q   Turned pair
=== ================
0   (I', Q')
1   (Q', -I')
2   (-I', -Q')
3   (-Q', I')
=== ================

The selected-coefficient register loads on every valid group from the
derotator's copy of the coefficients for tile (p mod N), using the p that the
same group's decision produces. It never simply holds. A register that held
while p held would keep a stale tile's coefficients after a core reset moved p
to 0, or after new coefficients were applied for the tile that p points at.

Stage 19 registers the four products of each pair with the selected
coefficients. Stage 20 forms the rounded sums and, from adders of their own,
the rounded negated sums (floor((31 - x) / 64) for a sum of products x), so the
quadrant turn is a select and not a negation after the rounding. The turned
pair is saturated straight into the output register. The output registers also
hold at the edge at which a core reset acts, because their gate enable takes
the reset from the pin register one edge early. ``out_data`` and
``out_phase`` therefore keep the last group that left before the reset.

Pipeline and latency
====================

The pipeline is a shift qualified by valid, with a fixed latency. The valid
bits form their own pipeline, which is reset and runs on the free-running
clock, and its last stage is ``out_valid``. A data register loads only when the
valid of the stage before it is set, so invalid cycles neither move data nor
toggle logic. Every decision (window, argmin, unwrap) counts valid groups only,
and the window always looks four cycles ahead, so that the latency does not
depend on the load.

A group sampled at core edge c is in stage n after edge c + n - 1.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Stage
     - Register
     - Level
     - Loads on
   * - 1
     - input port register
     - top
     - ``in_valid`` at the pin
   * - 2
     - tile port registers, with a copy of the configuration and the valid
       for each symbol lane
     - tile
     - every cycle (not gated)
   * - 3, 4
     - rotation products, then rounded sums
     - tile
     - stage valid and mask history
   * - 5
     - inner squares and sorted outer magnitudes of each symbol
     - tile
     - stage valid and mask history
   * - 6
     - sum of the inner squares and the five shell terms
     - tile
     - stage valid and mask history
   * - 7, 8
     - lowest shell term, then the symbol metric
     - tile
     - stage valid and mask history
   * - 9
     - half-group and group sums
     - tile
     - stage valid and mask history
   * - 10 to 13
     - window look-ahead (up to group t+4), with the past part of the window
       added beside stage 13
     - tile
     - stage valid and mask history
   * - 14
     - window sum, tile output register ``out_wsum``
     - tile
     - center group valid and mask history
   * - 15
     - return register
     - top
     - the top's own stage 14 valid (load enable, not gated)
   * - 16, 17
     - argmin of each four tiles, then of the groups of four
     - top
     - stage valid
   * - 18
     - quadrant unwrap, with coefficient select beside it
     - top
     - stage valid
   * - 19
     - derotation products
     - top
     - stage valid
   * - 20
     - derotation sums, quadrant turn and saturation, output port register
     - top
     - stage valid

A group whose ``in_valid`` is sampled high at edge c leaves with
``out_valid`` sampled high at edge c + 20, together with its ``out_data`` and
``out_phase``. The requirement allows 21 cycles. At full load the block
delivers 4 symbols per cycle. ``out_data`` and ``out_phase`` hold their last
values while ``out_valid`` is low. Every stage must close at SS, and SLVT cells
may make up at most 28% of the cells. Release 1.0's first synthesis mapped
27.4% of the tile's cells and 23.4% of the top's to SLVT, and the lane draft
maps 19.6% of its tile's (run record *Release 2.0 lane draft*).

Each symbol lane of the tile has its own copy of the ``cfg_*`` port registers
and of the valid chain that enables its gates, so each ``cfg_*`` input and
``in_valid`` drives four port flops. The copies keep the fan-out of each
register to one lane, and synthesis is told to keep them apart. The table gives
the flops and clock gates of one tile by stage, as the lane draft synthesizes
them (*Release 2.0 plan*, section Lane pipeline and clock gates).

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Stage
     - Registers
     - Flops
     - Gates
   * - 2
     - samples (96), reset (1), and for each lane cos, sin, penalties, valid
       and mask bit (56)
     - 321
     - 0
   * - 3
     - rotation products, 13 bits each
     - 416
     - 16
   * - 4
     - rotated components, 8 bits each
     - 128
     - 8
   * - 5
     - inner squares (12 bits) and sorted u (7 bits), four of each a lane
     - 304
     - 12
   * - 6
     - sum of the inner squares (14 bits), shell 0's term (8 bits) and the
       terms of shells 1 to 4 (14 bits)
     - 312
     - 12
   * - 7
     - lowest term and sum of the inner squares, 14 bits each
     - 112
     - 4
   * - 8
     - symbol metrics
     - 56
     - 4
   * - 9 to 13
     - look-ahead line of group and half-group sums
     - 200
     - 8
   * - window
     - three earlier groups and the past part
     - 110
     - 4
   * - 14
     - ``out_wsum``
     - 16
     - 1
   * - all
     - valid chains and mask history (not gated)
     - 44
     - 0
   * - total
     -
     - 2,019
     - 69

These are the plan's figures. The RTL as built holds 2,027 flop bits a tile
(Yosys, elaborated and flattened): 37 in the lanes' valid chains and mask
history and 341 in the window with its own valid bits. Flat synthesis keeps
2,011 of them (run record *Release 2.0 trial synthesis*).

A lane's metric unit holds 196 flops under 8 gates: ICGx4, ICGx4 and ICGx5 in
stage 5, ICGx4, ICGx5 and ICGx5 in stage 6, ICGx5 in stage 7 and ICGx3 in
stage 8. Release 1.0's lane held 414 flops under 15 gates in the same stages,
and its tile 2,907 flops under 97 gates.

The sample delay line in the top is 17 stages of 96 bits after the input
register, exactly as deep as the decision path, so that a sample meets its
phase at stage 18. It has no reset, because the valid pipeline beside it
qualifies it.

Configuration
=============

The working configuration sits in the core domain. It holds one coefficient
word (c, s) for each tile, the penalty table, the tile enable mask (N bits) and
the estimator enable. Software changes it only through an apply, which copies
the fabric's registers across the clock crossing in one whole word.

Suppose a new configuration is loaded into the working registers at core edge
L. It then applies to every group sampled at edge L or later, and to cycle L
onward for the eligibility history of the mask. Groups sampled before L use
the old configuration. The top realizes the rule with delayed copies. The load
starts a timer, and each copy loads from the working registers a fixed number
of edges after L.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Copy
     - Read by
     - Lag after L (edges)
   * - coefficients and mask bits (``cfg_cos``, ``cfg_sin``, ``cfg_enable``)
     - tile port registers
     - 0
   * - penalty table (``cfg_penalty``)
     - tile's shell-term stage
     - 3
   * - mask of the group's own cycle
     - argmin
     - 14
   * - mask of the cycle four earlier
     - argmin
     - 18
   * - derotator's coefficients and estimator enable
     - coefficient select and unwrap
     - 16

A group sampled at edge t takes its coefficients from the values after edge t,
which its tile port register samples at edge t + 1 and stage 3 reads. Its
penalties are read at stage 6, three edges later, so the penalty lags by 3. The
argmin's first stage loads at edge t + 15 from the values after edge t + 14, so
the mask of cycle t lags by 14 and the mask of cycle t - 4 by 18. Coefficient
select and the unwrap load at edge t + 17, so the derotator's coefficients and
the estimator enable lag by 16, and every group is derotated with the
coefficients that scored it. The window of a group near the change can mix old
and new scores, because each score is made with its own group's configuration.

A tile is eligible when its bit is set in both mask copies. This is exact
because two loads are always at least 19 edges apart, so the mask changes at
most once within cycles t - 4 to t. The core raises its acknowledge only as the
last copy loads and takes no new load until the timer has run out, so a load
never lands inside the lags of the one before it. The handshake's timing is
given in *juliet-cpe interface*, section Apply.

A core reset alone does not disturb a load in progress. The timer runs on
through the reset, so every copy still loads at its own lag after L and the
rule above holds exactly across the reset. The tiles and the derotator agree,
and the mask history is never rewritten by a reset. The core's side of the
handshake has no core reset either, so the acknowledge rises and drops as it
would have without the reset. While the core is in reset it takes no new
load. The core marks a request as taken when it loads it and clears the mark
only once it sees the request low, so a request is never loaded twice.

A core reset alone and a fabric reset alone both keep the working
configuration. It returns to its defaults only while the core is in reset and
a synchronized copy of ``fab_rst_n`` is low, that is while both resets are
asserted together, as at power-on. One registered sample of the two resets
clears the working registers and the timer and loads every copy with its
default at the same edge, so the configuration is never partly cleared. After
that clear the core loads nothing until it has seen the request low, because
the request still in its synchronizer may be one that the fabric reset
withdrew. The defaults are the coefficient table for N, the default
penalties, every tile enabled and the estimator enabled.

Clocks and resets
=================

======== ======== ========= ================================================
Clock    Port     Period    Domain
======== ======== ========= ================================================
core_clk core_clk 888.9 ps  samples, tiles, decision, derotation
fab_clk  fab_clk  2.0 ns    AHB-Lite registers, fabric side of the crossings
======== ======== ========= ================================================

The two clocks are asynchronous to each other. Setup uncertainty is 27 ps and
hold uncertainty 8 ps on both. Control bits cross only through two-flop
synchronizers (``cpe_sync``). Data crosses only as a word qualified by a
request and acknowledge pair, and it is held stable while either is up. Every
request and acknowledge is a level that stays until the other side has
answered it, so the crossings work at any ratio of the two periods, as long as
neither clock runs faster than the period above.

Each domain has its own active-low synchronous reset, ``core_rst_n`` and
``fab_rst_n``, timed as a data input of its clock. Only control state is reset
(valid bits, the unwrap state, the fabric's side of the handshakes and the
working configuration). The core's side of each handshake has no core reset,
because an acknowledge forced low would send the fabric a transition it did
not ask for. Datapath registers are not, because valid qualifies them.
``core_rst_n`` is registered at the pin and reaches the top's logic and every
tile through the same number of register stages, so the whole core domain
enters and leaves reset in the same cycle. Every reset register runs on the
free-running clock, because a synchronous reset needs a clock edge. A gated
register that must load during reset, such as a delayed configuration copy
while both resets are asserted, sits behind a gate whose enable includes the
reset.

A core reset alone discards every group in flight, holds ``out_valid`` low,
ignores ``in_valid``, sets p = 0 and ``tie_held`` = 1, and keeps the working
configuration, so traffic after it uses the last applied configuration from
the first cycle. A configuration load already taken finishes at its fixed lags
(see `Configuration`_). The core takes no new apply while the reset lasts, and
an apply that is waiting completes once it ends. Neither handshake sees the
reset.

A fabric reset alone returns the AHB registers to their defaults, cancels a
pending apply, clears the phase readout and idles the AHB port. The core keeps
its working configuration until software applies a new one. A transfer that
the reset cuts off neither hangs the core nor delivers a half-written word,
because the transfer register has no reset and changes only while no request
is outstanding. The reset withdraws the request of each crossing, perhaps
after the core has seen it, so it also raises a reset notice to the core
(``cpe_reset_notice``). Neither crossing raises a new request until the core
has echoed the notice and the echo has dropped again, by which time the core
has seen every withdrawn request low. A notice rises only after the echo of
the one before has dropped, so that it never drops on an old echo.

Both resets together also return the working configuration to its defaults.
The edges at which each reset acts, the minimum widths and the first cycle in
which each port takes a transfer are given in *juliet-cpe interface*, section
Resets.

There are two modes. In ``func`` the signal ``scan_en`` is 0. In ``shift`` it
is 1 and both clocks shift at up to 100 MHz (10 ns). Capture runs at speed in
``func``.

Clock gating and power
======================

Gating is by stage and by lane, through the wrapper ``cpe_clock_gate`` around
the ASAP7 integrated clock gates (ICGx1 to ICGx5), whose test enable is
``scan_en``. Each gate is sized for its load so that its flops see under 60 ps
of clock slew at TT.

======== ==================
Gate     Flops at most
======== ==================
ICGx1    8
ICGx2    12
ICGx3    16
ICGx4    24
ICGx5    32
======== ==================

No gate drives more than 32 flops. A gate's enable is the valid of the stage
before, taken from a register that is replicated near each group of gates and
kept apart in synthesis. The enable must settle before the gate's own clock
edge, which comes earlier than its flops' edge by the gate's delay, so these
are the tightest control paths in the design. In a tile the enable is the
valid combined with the five-cycle mask history.

The port registers are the exception. The top's input registers are gated by
``in_valid`` straight from the pin, so they sit next to the pins. The tiles'
port registers and the top's return registers are not gated, and the return
registers load on the top's own valid. No gate enable therefore crosses the
tile boundary. Holding the stage registers is our operand isolation, and no
AND gates are added at the multiplier inputs.

Standard-cell power with valid low must be at most 15% of full load, and at
half load at most 60%. Let x be the share of full-load power that never stops.
This is the clock tree above the gates (with the gates' own clock pins), the
ungated port and return registers, the valid pipeline and leakage. With valid
low the gated logic is quiet and the power is x. At half load the gated part
runs half the time, so the power is about x + (1 - x) / 2 = 0.5 + x / 2. The
idle target thus binds first and leaves about 15% of full load for what never
stops, and any x within it gives at most 57.5% at half load. Release 1.0
measured 7.5% idle and 55.7% at half load (*juliet-cpe integration notes*,
section Power). For release 2.0 the plan estimates about 9.8% and 55%
(*Release 2.0 plan*, section Power), since the tile's gated logic shrinks
while its ungated part stays. With 16 tiles the ungated port and return
registers are 5,392 of 36,075 flops (16 tiles of 2,011 after synthesis and
the top's 3,899) and toggle only their clock pins when idle, because the data they
sample holds.

Both ratios are judged at TT (0.7 V, 25 C), the corner at which the sign-off
run reports the workload's power, so that every power figure handed off comes
from the same libraries. SS (0.63 V, 100 C) is reported beside TT but not
judged.

Scan
====

Every flop becomes an ASAP7 SDFH scan flop in the flow. The SDFH has only a QN
output, so the chains invert, and a bit shifted through n flops arrives
inverted n times. The reset is synchronous, so no reset bypass is needed. In
``shift`` every clock gate is forced on through its test enable.

Chains never mix the two clocks and hold at most 2,000 flops. No chain ends on
the first stage of a synchronizer. A chain that passes between the top's clock
tree and a tile's takes a lockup latch at the crossing. With the chains
assigned as below, each tile chain runs from a top pin through its own tile to
a top pin, so none passes between trees.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Scan bits
     - Chain
     - Clock
     - Length (flops)
   * - 2k, 2k+1
     - the two chains of tile k
     - core_clk
     - 1,005 and 1,006 (2,011 in a tile after synthesis)
   * - 2N, 2N+1
     - the top's core chains, west and east halves
     - core_clk
     - about 1,650 each
   * - 2N+2
     - the top's fabric chain
     - fab_clk
     - about 590

With 16 tiles the block has 35 chains. The tiles' chains are bits 0 to 31,
the top's core chains bits 32 and 33, and its fabric chain bit 34. The lengths
are planned from the lane draft's flops and the top's estimate (*Release 2.0
plan*, section Scan), and the flow stitches the chains by length. The top's
core chains are the longest and leave about 17% under the 2,000 limit.
Release 1.0's flow stitched 1,453 and 1,454 flops a tile, 1,543 and 1,544 in
the top's core chains and 481 in its fabric chain.

Floorplan
=========

Release 2.0's tile is synthesized and floorplanned, and its outline below is
the built one. The top's figures follow from it by the rules below. Their
positions were read off a trial floorplan of the top with this tile, and they
stay planned until the top is built.

Tile
----

The tile is square at 58% starting utilization and routes on M1 to M5, with
every signal pin on its south edge. Its outline is set from the synthesized
cell area. The flow swaps each flop (DFFHQNx1, 1.08 x 0.27 um) for its
SDFHx1 scan twin (1.35 x 0.27 um), which adds 0.0729 um2 a flop. Release
2.0's tile synthesizes flat at 22,108 cells, 2,011 flops, 69 clock gates and
2,800.7 um2 (the synthesis and floorplan logs of its first build).

::

   2,800.7 + 2,011 x 0.0729  =  2,947.3 um2  of cells with scan
   2,947.3 / 0.58            =  5,081.6 um2  of core, 71.29 um square

The die adds 1.08 um of rows to the south and north of the core and is rounded
up to a multiple of 2.16 um, which holds whole pairs of rows and whole M3 to M5
tracks. A copy mirrored about x then keeps its rails and pins on the top's
grid. The core keeps the full height and is narrowed from the sides to 58%.

::

   die          71.29 + 2 x 1.08  =  73.45 um,  taken as 35 x 2.16 = 75.60 um
   core height  75.60 - 2 x 1.08  =  73.44 um
   core width   5,081.6 / 73.44   =  69.19 um,  taken as 1,281 sites = 69.17 um

The floorplan reads 58.0% on that core. A 73.44 um tile holds at most 2,947
um2 of cells with scan, so the built tile misses it by 0.3 um2. The lane draft
(2,768.0 um2 and 2,019 flops, run record *Release 2.0 lane draft*) planned
73.44 um, so the array below is 8.64 um wider and higher than the plan's.
Release 1.0's tile, 4,489.9 um2 and 2,907 flops, was 92.88 um.

The 175 signal pins sit on M5 tracks along the south edge, eight tracks (0.384
um) apart and centered, from 4.43 to 71.24 um, which leaves about 4.4 um to
each corner. If they do not fit beside the rows' end caps, the pitch goes to
seven tracks. From west to east they carry lanes 0 and 1 of the samples, the
coefficients, the valid, mask bit, reset and scan ports with the clock near
the middle, the window sum, the penalties, and lanes 2 and 3 of the samples.
Each lane's logic then sits above its own pins.

The tile's clock tree has a branch of its own for the port registers behind
every input and the ``out_wsum`` registers, 333 registers in all. They lie
along the pin edge and in two groups about 24 and 48 um in. ``in_valid``'s
four registers, one for each lane, sit by the pin edge with the others, and
their fan-out runs into the lanes on data wires. The branch is a binary tree
that halves its registers at the median of the longer side until a leaf drives
at most 20, with each buffer at the centroid of the registers below it. The
``out_wsum`` registers' clock gate clocks nothing else and hangs in the tree
where its registers come nearest the leaves. Each leaf's drive is then chosen
so that its registers' mean comes nearest the gate's, and a chain of delay
buffers from a root beside the clock pin brings the branch's mean to within
20 ps early or 14 ps late of the mean over the tile's other registers, which
the port budgets count from. The clock tree stage stops if the branch ends
outside that or spreads more than 10 ps at SS. The rest of the tree keeps the
stock builder's balance.

The branch is balanced again after global route on the route's parasitics,
by the drive and Vt of its leaves only, and once more on the routed tile's
extracted parasitics at SS, by Vt only, so that no cell moves. There it must
spread no more than 10 ps. Release 1.0 balanced it on the placement estimate
alone, and it spread 19.4 ps on the routed tile. The tile's Liberty views
take each pin's insertion delay from this branch, and the top balances its
crossing registers against it.

Array and band
--------------

The top places the N tiles as an array of four columns, four rows for 16
tiles, above a band along the south edge that holds the top's logic.
Channels between tiles are plain and 10.8 um wide, the largest multiple of
2.16 um within the 12 um that the requirement allows, so that every tile sits
on the same grid. They carry repeaters, the clock distribution, hold buffers
and pin access. The array of 16 tiles is

::

   width   4 x 75.60 + 3 x 10.8  =  334.80 um
   height  4 x 75.60 + 3 x 10.8  =  334.80 um

Every tile's pins face a channel between rows, never the die's edge. Rows 0
and 2 are mirrored (MX), so their pins face north, and rows 1 and 3 keep
their pins on their south edges. Rows 0 and 1 then face each other across
C01, and rows 2 and 3 across C23. The channel C12 between rows 1 and 2 has
no pins and carries the core clock's run (see `Clock distribution`_). The
sample bus and the coefficients rise from the band over the array on M6 and
M7 and drop into the two pin channels. Each row fills from the array's center
line outwards. In row r, tiles 4r and 4r + 1 take the two inner columns, and
tiles 4r + 2 and 4r + 3 the west and east columns.

The band holds the top's logic but the register block. With 16 tiles the top
is estimated at 24,300 cells and 3,120 um2 at synthesis, and about 3,890 flops
made scan bring it to 3,400 um2 (*Release 2.0 plan*, section Floorplan). The
register block, the fabric clock's logic and the core clock's root sit in a
strip of 12.96 um along the west edge, beside the AHB pins, which takes the
register block's 1,959 cells and its coefficient words (about 300 um2 with
scan) out of the band. The band carries the 96-bit delay line east along its
length, the sample and configuration buses and their strong drivers where they
rise from it, and the 256 window-sum bits that return to its middle. We plan
it at 22% utilization over the array's width, because release 1.0's first
band, planned at 35% (21.6 um), was filled to 66% in its middle by repeaters
and hold buffers, and the first pass of the top's detailed route left 11,918
markers there, most of them on M2.

::

   (3,400 - 300) / 0.22 / 334.80  =  42.1 um,  taken as 20 x 2.16 = 43.20 um

The trial floorplan's band holds 3,253.1 um2 of cells with scan, 22.5% of the
band under the array.

A margin of 6.48 um (3 x 2.16) on the east and north sides keeps the tiles
off the die edge, and the core keeps 1.08 um to every die edge. The die is
then

::

   width   12.96 + 334.80 + 6.48   =  354.24 um
   height  43.20 + 334.80 + 6.48   =  384.48 um
   aspect  384.48 / 354.24         =  1.085
   area                               136,200 um2

We call the top near-square when its longer side is at most 10% longer than
its shorter, which the outline meets at 1.085. The top's limits hold the die
to 136,500 um2 and 1.10. Without the west strip the band would have to hold
the register block, and at the same height the aspect would be 384.48 /
347.76 = 1.106. Release 1.0's die, with 12 tiles in three rows, was 416.88 x
343.44 um (1.21).

================ ============ ================= ===================
Row              Orientation  Tile y (um)       Pins at y (um)
================ ============ ================= ===================
0 (tiles 0-3)    MX           43.20 to 118.80   118.80, in C01
1 (tiles 4-7)    R0           129.60 to 205.20  129.60, in C01
2 (tiles 8-11)   MX           216.00 to 291.60  291.60, in C23
3 (tiles 12-15)  R0           302.40 to 378.00  302.40, in C23
================ ============ ================= ===================

C01 runs from 118.80 to 129.60 um, C12 from 205.20 to 216.00 um and C23 from
291.60 to 302.40 um. The columns start at 12.96, 99.36, 185.76 and 272.16 um.

In the band, data flows west to east. The ``in_*`` pins are centered on the
west half of the south edge, a quarter of the die's width from its west edge
(88.52 um on the track grid), and the input registers sit by them. The delay
line runs east along the band, the argmin sits at the middle, and the
derotator and output registers sit under the ``out_*`` pins, which are
centered three quarters of the width from the west edge (265.64 um). The
equalizer sits below the west half of the block and the demapper below the
east half.

Distribution and return
-----------------------

The distribution stage is the longest wire in the design, with a fan-out of N
tiles. We take its length as the Manhattan distance from the input registers,
at the center of the ``in_*`` pins and half way up the band (88.52, 21.60
um), to the far end of the port pins of the farthest tile. That is tile 15,
in the east column of row 3, whose pins face C23 at 302.40 um and end at
343.40 um.

::

   east   343.40 - 88.52   =  254.9 um
   north  302.40 - 21.60   =  280.8 um
   total                      535.7 um

Buffered on M6 and M7 with strong buffers in the channels, this takes about
241 to 300 ps at SS, scaled from release 1.0's 519 um. The top's share of the
tile's input budget must also cover the 5% derates on the clock paths that
the two sides don't share (see `Clock distribution`_) and on the data path:

::

   clock to output at the input register        70 ps
   wire, upper estimate                         300 ps
   5% derate on the unshared clock paths        38 ps
   5% derate on the data path (370 ps)          19 ps
   total before the detour                      427 ps

The tile's input budget therefore leaves the top 450 ps (470 ps for
``in_valid``, whose register also loads the band's own valid pipeline), which
keeps 23 ps for the route's detour. The tile's side of the crossing is a
pin-to-register path with no logic, which keeps more than 350 ps of slack
after the remaining 439 ps less setup and uncertainty.

The window sums return from each tile to the argmin at the middle of the band
(177.12, 21.60 um). The longest return runs from tile 15's ``out_wsum``
pins, which end 37.45 um into the tile (309.61 um). It is 132.5 um east and
280.8 um north, 413.3 um in all, about 222 ps at SS. With the return
register's setup of about 30 ps, the derates and the detour this stays within
the 330 ps that the tile's output budget leaves the top.

Clock skew
----------

The requirement allows 100 ps of skew across the hierarchy, because the sample
and window-sum buses cross every tile boundary. The crossings to the nearest
tile row are short, though. Row 0's pins face C01 97 um above the band's
middle, and the shortest distribution, to the east end of tile 2's pins, runs
about 101 um, about 62 ps at FF. Spending 100 ps of skew there would fail hold
on some 1,200 port bits, so we hold the skew between the top's crossing
registers and the tiles' port registers to 40 ps. With the derates on the clock
paths that the two sides don't share, about 16 ps at FF, the shortest crossing
still falls short:

::

   shortest crossing at FF                       62 ps
   crossing skew                                -40 ps
   hold uncertainty                              -8 ps
   hold time at the port register               -20 ps
   derates on the unshared clock paths          -16 ps
   left                                         -22 ps

The top's hold repair therefore adds delay on the crossings to rows 0 and 1,
and the top's cell estimate counts one hold buffer on each of their port
bits, up to 1,200. The tile's inputs count on 60 ps of hold outside, which
flat timing of release 1.0's routed sixth pass gave at FF: the earliest
distributed bit reached its tile 66.1 ps after that tile's mean clock arrival
(``cfg_penalty``), and ``in_data`` 98.9 ps after it. With 30 ps the tile put a
hold buffer behind each of its 96 ``in_data`` pins, on the distribution's
setup path. Where the top's wire is shorter, its own hold repair adds the
delay, since the tile's timing views carry the tile's hold requirement at
each pin.

The 40 ps are shared out as below. Each figure is the spread of arrival times
at SS with 5% derates, as flat timing reads it.

============================================= ==========
Part                                          Budget
============================================= ==========
tiles' clock pins, across the 16              5 ps
tile's port and window-sum registers          10 ps
top's crossing registers, within their window 15 ps
spread that the derates add                   10 ps
============================================= ==========

The last share is 5% of the difference between the two sides' unshared
delays. The derates themselves act in every setup and hold check of a
crossing, and are counted in the tile's input budget and in the hold
arithmetic above.

Clock distribution
------------------

The ``core_clk`` pin sits on the west edge at the center line of C12 (y =
210.60 um). A root buffer in the west strip beside it drives a run east along
C12, which has no pins, to the split node where C12 crosses the channel
between columns 1 and 2 (180.36, 210.60 um). From the split node the clock to
the tiles is an H-tree that we place ourselves, one for each pin channel, so
that every pin sees the same buffers and the same lengths of wire and the
tree needs no delay chains.

The tiles' clock pins sit on the tile's pin edge, 30.54 um from its west
corner, so they face C01 and C23 at x = 43.50, 129.90, 216.30 and 302.70 um.
The split node drives a node in each pin channel at the midpoint of the pins
(173.10 um). Each channel's node feeds two quarter nodes at 86.70 and 259.50
um, and these feed a column node under each column's pins. A column node
drives one leaf buffer for the row below its channel and one for the row
above, so every pin hangs on a leaf of its own. Every buffer is a BUFx12 in
LVT, as in the tiles' own trees, and the wires run on M6 and M7.

==================================== ========== ====================
Segment                              Wire (um)  Driven by
==================================== ========== ====================
pin to the split node, along C12     180        root, one repeater
split node to C01's or C23's node    93.7       split node
channel's node to a quarter node     86.4       channel's node
quarter node to a column node        43.2       quarter node
column node to a leaf and its pin    about 6    column node, leaf
==================================== ========== ====================

The band's own tree, for every core_clk register and clock gate of the top,
hangs from a root buffer above the middle of the band, under the channel
between columns 1 and 2, where the stock tree builder grows the band's tree.
A feed buffer beside C01's node drives a run of about 99 um down that channel
to the band's root. The root, the run along C12 and the split node are thus
shared by every crossing, and C01's node by the crossings to rows 0 and 1,
and reconvergence pessimism removal gives their derates back. What the two
sides don't share is the branch from the last shared node to a tile's pin
plus the tile's port branch, against the run down to the band and the band's
tree. These are of a like kind, LVT buffers and mostly wire, so they scale
alike from SS to FF. By the plan's estimate their derates take about 31 ps
from a crossing's setup slack for rows 0 and 1 and 38 ps for rows 2 and 3 at
SS, and about half at FF (*Release 2.0 plan*, section Clock).

The band and the tiles are balanced at one point. Delay buffers go between the
feed and the band's root when the band is early, or after both channel nodes,
ahead of their quarter nodes, when the tiles are early, until the mean arrival
at the top's crossing registers is within 15 ps of that at the tiles' port
registers (the pin's arrival plus the tile's port branch, without derates).
Each crossing register is then placed into the window of the port registers
it talks to, and the clock nets are held against repair.

====================================== ================== ===============
Branch                                 Insertion at SS    Skew budget
====================================== ================== ===============
root to the split node (shared)        see the records    none
split node to a tile's clock pin       see the records    5 ps
tile's port branch                     see `Tile`_        10 ps
C01's node to the band's registers     matched to above   15 ps
====================================== ================== ===============

The records of each pass give the measured insertion of each branch.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - followpin rails
     - followpin rails in the band and channels
   * - M5
     - vertical straps, which are the tile's supply pins
     - straps in the band and channels
   * - M6, M7
     - none
     - straps over the whole die, joined to the tiles' M5 pins
   * - M8, M9
     - none
     - power mesh only

The chip feeds the block from its bump field. Each rail has a bump every 50 um
in both directions, and the two rails are offset from each other by 25 um. Each
bump is a 16 um pad on the M9 straps, so the M9 straps alternate between the
rails at a pitch of 25 um and every bump column lands on a strap of its own
rail. The field of both rails is centred on the die, with the first VDD bump
14.62 um from the die's west edge and 17.24 um from its south edge, so over
the die of 354.24 x 384.48 um VDD gets seven bump columns by eight rows (56
bumps) and VSS seven by seven (49), each pad inside the die, as the power
grid stage reports. No cell is more than about 40 um across from a bump
column or row of either rail. A VDD bump on the die's center, as in release 1.0,
would give VDD only seven by seven.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. The top takes 2.25% and the tile 0.75%. The top carries the
whole block's current from the bumps through M9 down to M6 and M7 and the
tiles' M5 pins, while the tile only spreads its own current over 76 um on M5
and the followpin rails, so the top gets the larger share. The east and west
edges lie farther from a bump column than in release 1.0, so the power grid
stage runs a static IR analysis on the first floorplan, and the straps are
widened if the top's drop reads above 2.0%.

Rows stop 1.08 um from each tile, and the core grid keeps 0.81 um from it, a
quarter row less. The M5 straps of a channel therefore cross the rail that
runs along the tile's edge and feed it through their via stacks. With both
clearances at 1.08 um that rail lost its vias, was fed only at the gaps
between tile columns, and dropped 6.87% on VSS in the top's second pass.

Tile count
==========

``NUM_TILES`` is the sizing parameter, allowed from 12 to 16. It is chosen to
bring the placed total nearest 435,000 cells, which the requirements' estimate
of 16 x 26,000 + 19,000 met with 16 tiles.

Release 1.0 built 12 tiles. Its tile synthesized at 35,899 cells, 38% above
the estimate and mostly in the candidate scores, and placed at 34,941, so 12
tiles came to 442,132 cells (+1.6%) and 13 to about 477,400 (+9.8%) (run
record *First synthesis and the tile count*).

Release 2.0 forms the metric in shell form and has 16 tiles. Its planned sizes
are those of *Release 2.0 plan*, section Cell count:

============= ============== ============== ================
Cells         Tile           Top            Block
============= ============== ============== ================
synthesis     about 21,900   about 24,300
routed        about 22,100   about 37,100   about 390,700
============= ============== ============== ================

The tile's figure is the lane draft's 21,928 cells, grown by the 0.9% that
release 1.0's tile grew from synthesis to route. The top's routed figure
counts the cells that the flow adds, scaled from release 1.0's census, one
hold buffer on each port bit of the crossings to rows 0 and 1, and the three
reductions below. The block, 16 x 22,100 + 37,100, comes to about 10% under
435,000. Sixteen is the largest count allowed, and a smaller one only moves
the block further from 435,000, so 16 is the count nearest it. No logic is
added to reach a size.

Sign-off's size check holds each level's synthesized netlist, buffers and ties
aside, to 1.5 times the cells that its limits plan: 57,000 for the top (38,000
planned) and 78,000 for the tile (52,000). No limit bounds the routed count.
The top's three reductions therefore take out only cells that the timing does
not need. The input registers get a clock branch of their own and the delay
line's gates sit on leaves ordered along the line, and each is judged by the
hold buffers that it saves and by hold slack at FF. Long nets on M6 and M7 are
cut into runs of 100 um instead of 70 um only where extraction shows a 100 um
run within 20 ps of its estimate. Without the three the block would hold about
392,800 cells (*Release 2.0 plan*, section Top cell count).

The count sets the test-phase step (90/N degrees), the range of the phase index
(0 to 4N - 1), the number of coefficient registers (N) and scan chains (2N +
3), and the rows of the array. With 16 tiles these are 5.625 degrees, 0 to 63,
16 registers, 35 chains and four columns by four rows. Throughput and latency
do not depend on it, and internal widths are not trimmed to move the cell
count.

Worked examples
===============

The examples below were worked by hand from the rules above, and the reference
model checks each of them in its self-test. Values are decimal unless written
in hex.

Rounding
--------

Both rows use tile 2 of 16, (c, s) = (62, 12). The second shows that -14.5
rounds half up to -14.

========= =========== ====== ============ ======
(I, Q)    I c + Q s   I'     Q c - I s    Q'
========= =========== ====== ============ ======
(2, 3)    160         3      162          3
(-14, -5) -928        -14    -142         -2
========= =========== ====== ============ ======

The rotator's range is reached at (I, Q, c, s) = (-32, -32, -64, -64), which
gives I' = floor(4128 / 64) = 64, and at (-32, -32, 63, 63), which gives I' =
floor(-4000 / 64) = -63. Every grid point rotated by any carrier phase stays
within [-30, 30], inside the 6-bit input range.

Symbol metric
-------------

The symbol (XI, XQ, YI, YQ) = (19, -9, 8, -21) in tile 3 of 16, (c, s) = (60,
18), rotates to (15, -14, 2, -22). Its level pairs are (7, 21), (-21, -7), (-7,
7) and (-21, -7). The scores are given with the default penalties and with the
table 0, 30, 60, 90, 120.

=== ======================= ======== ===== ========= ===============
j   Levels                  Distance Shell Default   0/30/60/90/120
=== ======================= ======== ===== ========= ===============
0   (7, -21, -7, -21)       195      2     227       255
1   (21, -21, -7, -21)      167      3     215       257
2   (7, -7, -7, -21)        195      1     211       225
3   (21, -7, -7, -21)       167      2     199       227
4   (7, -21, 7, -21)        139      2     171       199
5   (21, -21, 7, -21)       111      3     159       201
6   (7, -7, 7, -21)         139      1     155       169
7   (21, -7, 7, -21)        111      2     143       171
8   (7, -21, -7, -7)        419      1     435       449
9   (21, -21, -7, -7)       391      2     423       451
10  (7, -7, -7, -7)         419      0     419       419
11  (21, -7, -7, -7)        391      1     407       421
12  (7, -21, 7, -7)         363      1     379       393
13  (21, -21, 7, -7)        335      2     367       395
14  (7, -7, 7, -7)          363      0     363       363
15  (21, -7, 7, -7)         335      1     351       365
=== ======================= ======== ===== ========= ===============

The metric is 143 with the default table. XQ' = -14 lies half way between -21
and -7, so candidates 5 and 7 have the same distance and the penalty picks the
inner level. With the heavier table the metric is 169, because the outer XI
level no longer pays for its shorter distance and candidate 6 wins.

Window terms
------------

Groups are numbered by cycle, and symbol k of group g is symbol 4g + k.

============ ============= ===================================================
Load         Valid groups  Window of group 10
============ ============= ===================================================
full         every cycle   symbols 34 to 49
half         even cycles   symbols 26, 27, 32 to 35, 40 to 43, 48 to 51, 56, 57
============ ============= ===================================================

For a burst in cycles 5 to 8, the window of group 8 is the upper half of 6 and
groups 7 and 8 (10 symbols). With valid groups at 5, 10 and 15 the window of
10 is group 10 alone, because 5 and 15 are five cycles away. With valid groups
at 7, 10 and 14 it is groups 7, 10 and 14, with no half terms.

At full load with the half sums below, W(t) = 70 + 26 + 10 + 36 + 300 = 442.
If t were the last group of its burst, W(t) would be 70 + 26 + 10 = 106.

================= ========= ========= ======= ========= ==========
Group             t-2       t-1       t       t+1       t+2
================= ========= ========= ======= ========= ==========
Half sums (L, U)  (30, 70)  (11, 15)  (3, 7)  (18, 18)  (300, 700)
Term              U = 70    26        10      36        L = 300
================= ========= ========= ======= ========= ==========

Mask and argmin
---------------

With N = 12, the masks of cycles t-4 to t are 0xFFF, 0xFFF, 0xFDF, 0xFFF and
0xFFF, so tile 5 was masked in cycle t-2 only. Tile 5 is not eligible for
group t, and rejoins at group t+3, four cycles after its first enabled cycle
t-1.

===== ==== ==== ==== ==== ==== ==== ==== =========
Tile  0    1    2    3    4    5    6    7 to 11
===== ==== ==== ==== ==== ==== ==== ==== =========
W(t)  900  640  512  512  700  430  512  800
===== ==== ==== ==== ==== ==== ==== ==== =========

Tile 5 has the lowest sum but is not eligible. Tiles 2, 3 and 6 tie at 512 and
the winner is tile 2. Had tile 5 been eligible it would have won, and with no
tile eligible the group would not be a decision group.

Unwrap sequences
----------------

With N = 16, starting from reset (p = 0, ``tie_held`` = 1):

===== ====== ========= ==== ============================= ===== ==========
Group Winner p mod 16  d    Rule                          p     tie_held
===== ====== ========= ==== ============================= ===== ==========
1     8      0         8    tie after reset, take tile 8  8     0
2     3      8         11   back 5                        3     0
3     14     3         11   back 5, wraps                 62    0
4     2      14        4    forward 4, wraps              2     0
5     14     2         12   back 4                        62    0
6     6      14        8    first tie, hold               62    1
7     none                  not a decision group          62    1
8     6      14        8    second tie, take 48 + 6       54    0
9     14     6         8    first tie, hold               54    1
10    15     6         9    back 7                        47    0
11    7      15        8    first tie, hold               47    1
===== ====== ========= ==== ============================= ===== ==========

Group 1 is the steady 45-degree carrier after reset, which the first tie
settles at once. Group 8 shows the second tie taking tile k in the current
quadrant, with a non-decision group between the two ties.

With N = 15 there are no ties. From reset the winners 7, 0, 8, 14 and 0 give p
= 7, 0, 53, 59 and 0. Here p = 53 is quadrant 3 and tile 8 (3 x 15 + 8), and
the index is not a bit field.

Quadrant turn and packing
-------------------------

For tile 8 of 16, (c, s) = (45, 45), the X pair (-32, -32) rotates to (-45, 0)
and the Y pair (20, -25) to (-4, -32). After the quadrant turn and saturation:

======== ========== ========== ========== ==========
Pair     q = 0      q = 1      q = 2      q = 3
======== ========== ========== ========== ==========
X        (-32, 0)   (0, 31)    (31, 0)    (0, -32)
Y        (-4, -32)  (-32, 4)   (4, 31)    (31, -4)
======== ========== ========== ========== ==========

A group of four equal symbols (-32, -32, 20, -25) is
``in_data`` = 0x9D48209D48209D48209D4820. With p = 40 (quadrant 2) every symbol
becomes (31, 0, 4, 31), and ``out_data`` = 0x7C401F7C401F7C401F7C401F.

With N = 15 and p = 53 (tile 8, (c, s) = (42, 47), quadrant 3), the symbol (21,
7, -7, 21) rotates to (19, -11, 11, 19) and turns to (11, 19, -19, 11). The
group 0x5791D55791D55791D55791D5 leaves as 0x2ED4CB2ED4CB2ED4CB2ED4CB.

Timing and resets
-----------------

Edges are ``core_clk`` rising edges, and "at edge e" means as sampled at that
edge. Every case below uses N = 16, as the model's self-test does, so 10
degrees is nearest test phase 2.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case
     - Inputs
     - Result
   * - Latency
     - one valid group at edge 10
     - ``out_valid`` is high at edge 30 only. ``out_data`` and ``out_phase``
       are unknown before edge 30 and still hold the group's values at edge
       40.
   * - Power-on
     - ``in_valid`` high at edges 0, 1 and 2 as reset ends
     - Groups 0 and 1 are ignored, and group 2 leaves at edge 22.
   * - One-cycle core reset
     - full load, ``core_rst_n`` low at edge 40 only
     - The reset acts at edge 42, and groups 23 to 42 are lost.
       ``out_valid`` is high up to edge 42 and again from edge 63 (group 43),
       and ``out_data`` holds group 22's value through the gap.
   * - Phase across that reset
     - carrier at 10 degrees, so p = 2 before
     - p is 0 from edge 43 until group 43 reaches the unwrap stage at edge
       60, and 2 again from edge 61.
   * - Mask
     - tile 5 cleared in the configuration of edge 30 only, carrier at test
       phase 5
     - Tile 5 is not eligible for groups 30 to 34, and p leaves 5 for exactly
       those groups.
   * - Estimator enable
     - estimator disabled for edges 45 to 59, carrier moves from test phase 5
       to 8 at edge 50
     - Groups 45 to 59 are not decision groups and keep p = 5. Group 60 moves
       p to 8.
   * - Steady 45 degrees
     - carrier exactly at tile 8 of 16 from reset
     - Every group has winner 8, and p = 8 from the first group.
