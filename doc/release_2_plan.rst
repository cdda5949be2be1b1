======================
Release 2.0 plan
======================

Release 2.0 is juliet-cpe with the 16 test phases that the requirements plan
and a top close to square. Release 1.0 (commit 52f3687) signs off at both
levels with 12 tiles, because its tile routes at 36,862 cells against the
estimate of 26,000, and 12 such tiles fill four columns by three rows, 416.88
x 343.44 um (1.21 to 1). Release 2.0 computes the same symbol metric with a
smaller lane, which brings the tile to about 21,900 cells at synthesis, and
places 16 tiles four by four. Every output stays as the specification gives it
for N = 16: the same phase index, the same corrected samples and the same
latency of 20 cycles.

This plan is folded into *juliet-cpe specification* as release 2.0 is built.
Its design review is in *juliet-cpe design review*, section Review of
the release 2.0 plan (T1 to T9), and the plan below is as fixed there. The testbench, the
reference model and the vector generator do not change for release 2.0. They
take the tile count from the vectors, and the whole bench passes on release
1.0's RTL set to 16 tiles (*Testbench*, section Sixteen tiles).

What changes:

======================== ================================= ===========================
Part                     Release 1.0                       Release 2.0
======================== ================================= ===========================
NUM_TILES                12                                16
Lane after the rotators  16 candidate scores, min16        shell form, one metric unit
Tile at synthesis        36,539 cells, 2,907 flops         about 21,900 cells, 2,019 flops
Tile outline             92.88 um                          73.44 um
Array                    4 x 3, rows 0 and 1 facing        4 x 4, rows 0/1 and 2/3 facing
Die                      416.88 x 343.44 um (1.21)         345.60 x 375.84 um (1.09)
Phase index              0 to 47, 7.5 degrees              0 to 63, 5.625 degrees
Scan chains              27                                35
======================== ================================= ===========================

The rotators, the window, the top's sample path, derotator, registers and
crossings keep their logic. The top's argmin, configuration and register block
grow with N as their parameters already allow.

Where the tile's cells go
=========================

Release 1.0's tile, synthesized by module with the flow's settings (run
record *Cells and flops by module at synthesis*, synth-modules-1), spends two thirds of its
cells on the 16 candidate scores and the minimum of each lane.

============================== ========= ====== ============ ===========
Module                         Instances Cells  Tile cells   Tile flops
============================== ========= ====== ============ ===========
cpe_scorer                     4         5,124  20,627 (a)   1,376
cpe_min16                      4         1,336  5,344        280
cpe_rotator                    8         1,423  11,384       544
cpe_window                     1         1,680  1,680        341
port registers and valid       1         759    759          366
clock gates                    97        1      97           0
total, by module                                39,891       2,907
total, flat                                     36,539       2,907
============================== ========= ====== ============ ===========

(a) Lane 0's scorer maps to 5,255 cells, the other three to 5,124.

The flat synthesis is 8.4% smaller than the sum of the modules, because
optimization crosses module boundaries. We read the module figures as
shares.

Only the lowest score leaves a lane, and the tie rule has no visible effect,
so the lane can compute the minimum without forming the 16 scores.

The lane in shell form
======================

Let r be a rotated component, in [-63, 64], and m = \|r\| its magnitude, 0
to 64. For the component on its own:

* The inner level nearest r is +7 or -7 on the side of r, at distance
  \|m - 7\|. Its square is I = (m - 7)^2, at most 57^2 = 3,249.
* When m > 7 the component's pair holds one outer level, +21 or -21 on the
  side of r, at distance \|m - 21\|. Its square O satisfies
  O - I = (m - 21)^2 - (m - 7)^2 = 392 - 28 m.
* When m <= 7 both levels of the pair are inner (+7 and -7), and the farther
  one is (m + 7)^2 away, never less than I.

We set u = m when m > 7 and u = 0 otherwise, take I_c and u_c for the four
components c, and sort the u_c from the largest down, u(1) >= u(2) >= u(3)
>= u(4). With U_s = u(1) + ... + u(s) and U_0 = 0, the lane's metric is

::

   metric = (I_0 + I_1 + I_2 + I_3) + min over s = 0..4 of ( P[s] + 392 s - 28 U_s )

where P[s] is the penalty of shell s.

Why it equals the 16-candidate minimum
--------------------------------------

The argument holds for every input and every penalty table, since it uses
nothing but the rules of the specification's section Candidates and scores.

1. A candidate picks one level of each component's pair. For a component
   with m > 7 the two choices are the inner level, which adds I_c and no
   outer level, and the outer level, which adds O_c = I_c + 392 - 28 m_c and
   one outer level. This holds for r > 7 ({+7, +21}) and for r < -7
   ({-21, -7}) alike, because only m enters. For a component with m <= 7 both
   choices add no outer level, and the nearer adds I_c. Replacing the farther
   by the nearer never raises a score and keeps its shell, so the minimum
   over the 16 candidates equals the minimum over the sets S of components
   with m > 7 that take their outer level:
   sum of I + P[\|S\|] + sum over c in S of (392 - 28 m_c).
2. For a given shell s, 392 - 28 m falls as m grows, so the lowest sum over
   sets of s components takes the s components of largest m. That sum is
   392 s - 28 U_s when at least s components have m > 7.
3. A shell s with fewer than s components above 7 does not exist. The form
   still gives it a term, in which each missing component counts u = 0 and
   adds 392. With K components above 7 its term exceeds the term of shell K
   by P[s] - P[K] + 392 (s - K), at least -255 + 392 = 137, so it never gives
   the minimum. The zero is what makes this hold. Counting u = m for m <= 7
   would add as little as 392 - 196 = 196 at m = 7, and a table whose penalty
   falls by more than 196 from one shell to the next would then make a shell
   that does not exist the minimum. For example, r = (7, 0, 0, 0) with
   penalties (255, 0, 0, 0, 0) has the 16-candidate minimum 402 (shell 0,
   147 + 255), and that wrong form gives 343.
4. Equal u values give equal terms, so the order of the sort among equals
   does not matter, and only the value leaves the lane, as in release 1.0.

The cases below were worked with the form and with the 16 candidates, and
agree.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 14 30 12

   * - Rotated components
     - Penalties, shells 0 to 4
     - Sum of I
     - u, sorted
     - Terms, shells 0 to 4
     - Metric
   * - (0, 3, -5, 7)
     - 0, 16, 32, 48, 64
     - 69
     - 0, 0, 0, 0
     - 0, 408, 816, 1,224, 1,632
     - 69
   * - (7, -7, 21, -21)
     - 0, 16, 32, 48, 64
     - 392
     - 21, 21, 0, 0
     - 0, -180, -360, 48, 456
     - 32
   * - (8, -8, 14, -14)
     - 0, 16, 32, 48, 64
     - 100
     - 14, 14, 8, 8
     - 0, 16, 32, 216, 400
     - 100
   * - (7, 0, 0, 0)
     - 255, 0, 0, 0, 0
     - 147
     - 0, 0, 0, 0
     - 255, 392, 784, 1,176, 1,568
     - 402
   * - (8, 30, -40, 2)
     - 255, 200, 100, 0, 0
     - 1,644
     - 40, 30, 8, 0
     - 255, -528, -1,076, -1,008, -616
     - 568
   * - (64, 64, 64, 64)
     - 255 in every shell
     - 12,996
     - 64, 64, 64, 64
     - 255, -1,145, -2,545, -3,945, -5,345
     - 7,651
   * - (14, 14, 14, 14)
     - 0 in every shell
     - 196
     - 14, 14, 14, 14
     - 0, 0, 0, 0, 0
     - 196

They cover two inner levels (first row), components exactly on a level
(second), on the boundary of two level pairs at +-7 and +-8 and at the
midpoint 14, where inner and outer are equally near (third and last), a table
that favours outer shells with no outer level present (fourth) and with some
present (fifth), and the largest magnitudes with the largest penalties
(sixth). The same comparison over every combination of the 24 magnitudes
-63, -22, -21, -20, -15, -14, -13, -8, -7, -6, -1, 0, 1, 6, 7, 8, 13, 14,
15, 20, 21, 22, 63 and 64 with eight penalty tables, and over 300,000 random
components and tables, found no difference. It was run with a short script
outside the repository. The formal check below is what stands for the
implementation.

Widths. m is 7 bits and I is 12 bits. The sum of I is at most 12,996 and
takes 14 bits. U_s is at most 256 and takes 9 bits. A term lies between
-5,600 (s = 4, U_4 = 256) and 1,823 (255 + 4 x 392) and takes 14 bits in two's
complement. The metric equals a candidate's score, so it lies in [0, 13,251]
and the last addition is taken modulo 2^14. Nothing saturates, as in release
1.0, where the largest score is 13,251.

Lane pipeline and clock gates
=============================

The lane keeps four stages between the rotated components and the metric, so
the tile keeps its 12 cycles from port register to ``out_wsum`` and the block
its 20. The penalty is read in stage 6, as before, so the configuration's
penalty lag of 3 stays.

====== ================================================ ===== ====================
Stage  Registers of one lane                            Flops Gates
====== ================================================ ===== ====================
5      four inner squares I (12 bits), the four u       76    ICGx4, ICGx4, ICGx5
       sorted (7 bits)
6      sum of I (14 bits), shell 0's term (8 bits) and  78    ICGx4, ICGx5, ICGx5
       the terms of shells 1 to 4 (14 bits)
7      lowest term (14 bits) and sum of I (14 bits)     28    ICGx5
8      metric (14 bits)                                 14    ICGx3
====== ================================================ ===== ====================

Stage 5 forms the magnitude, the inner distance and its square, and sorts the
u with five compare-exchanges of 7 bits, beside the squares. Stage 6 adds the
four squares and the prefix sums U_1 to U_4, and forms each term as P[s] +
392 s - 28 U_s. Stage 7 takes the lowest of the five terms, and stage 8 adds
the sum of I. Each stage's gates load on the valid of the stage before, as in
release 1.0 (``rotated_valid``, then the stage 5, 6 and 7 valids of the lane,
with a copy for each group of up to three gates).

Per lane the four stages hold 196 flops under 8 gates, against 414 flops
under 15 gates in release 1.0 (pair sums 120 after synthesis, scores 224,
quarter minima 56, metric 14). The tile then has

================================= ======= ======
Stage                             Flops   Gates
================================= ======= ======
2, port registers                 321     0
3, 4, rotators                    544     24
5 to 8, four lanes                784     32
9 to 14, window and ``out_wsum``  326     13
valid chains and mask history     44      0
total                             2,019   69
================================= ======= ======

In the testbench's gate table file the counts of the four metric stages
change from 16, 32, 8 and 4 gates to 12, 12, 4 and 4, so the tile has 69
gates. The file is the one place the bench names the tile's stages.

The rotators
============

A rotator pair can be formed with three multiplies, c (I + Q), I (s + c) and
Q (c - s), from coefficient sums that change only with the configuration.
Release 2.0 keeps the four multiplies. The sums would reach the tile as 16
more port bits per lane or one more stage on the configuration path, and the
pre-add (I + Q) sits ahead of the first multiply stage, on the paths that the
requirements name as a risk. The multiplier cells saved, about one eighth of
the rotators' 11,384, would take the block further below 435,000 cells, not
nearer (see `Cell count`_).

Cell count
==========

We estimate by operator from a draft of the lane, synthesized inside release
1.0's tile with the flow's settings (run record *Release 2.0 lane draft*).
One lane's metric unit:

======================================== ====== =========
Operator (hierarchical, one lane)        Count  Cells
======================================== ====== =========
magnitude                                4      64
inner distance and square, u select      4      648
compare-exchange, 7 bits                 5      315
sum of the four squares                  1      268
prefix sums U_1 to U_4                   1      133
shell term P[s] + 392 s - 28 U_s         4      828
lowest of two terms, 14 bits             4      368
last addition                            1      86
registers (196 flops) and their loads           393
clock gates                              8      8
total                                           3,111
======================================== ====== =========

Flat, the draft tile synthesizes at 21,928 cells, 2,019 flops, 69 clock gates
and 2,768.0 um2 (15.7% under the target of 26,000), against release 1.0's
36,539 cells and 4,560.9 um2. Release 1.0's tile grew 0.9% from synthesis to
route, so we expect about 22,100 routed.

=================== ============== =============== ==================
                    Tile, routed   Top, routed     Block
=================== ============== =============== ==================
release 1.0         36,862 x 12    34,554          476,898 (+9.6%)
release 2.0         22,100 x 16    about 37,100    about 390,700 (-10.2%)
=================== ============== =============== ==================

With the largest allowed tile count the block comes to about 10% under
435,000. A smaller count only moves it further away, so 16 is the count
nearest 435,000, as the requirements plan. No logic is added to reach a size.

Sixteen tiles
=============

NUM_TILES = 16 sets the rest, all of which the specification and the
interface already give for any N from 12 to 16:

* Tile k owns theta_k = k x 5.625 degrees. Its default coefficients are the
  N = 16 column of the specification's table, from (63, 0) for k = 0 to
  (6, 63) for k = 15. None falls on .5 for N = 16.
* COEF[k] sits at 0x040 + 4k for k = 0 to 15, up to 0x07C, so no address
  between 0x040 and 0x07C is unmapped any more. The mask is CTRL bits 31:16,
  all 16 of them. STATUS, PHASE and the penalties are unchanged.
* The argmin takes the lowest of each four tiles and then of the four
  groups, all four groups now full. The phase index p runs from 0 to 63 in
  steps of 5.625 degrees, and is the bit field {quadrant, tile}, so p mod 16
  and p div 16 are its low and high bits. A tie is a jump of exactly 8 steps.
* ``scan_in`` and ``scan_out`` are 35 bits: the tiles' chains are bits 0 to
  31, the top's ``core_clk`` chains bits 32 and 33, and its ``fab_clk``
  chain bit 34.

Floorplan
=========

Tile
----

The tile keeps its pins, their order and pitch, and its M1 to M5 layers. Its
outline follows from the draft's cell area, as in the specification:

::

   2,768.0 + 2,019 x 0.0729  =  2,915.2 um2  of cells with scan
   2,915.2 / 0.58            =  5,026.2 um2  of core, 70.90 um square
   70.90 + 2 x 1.08          =  73.06 um,  taken as 34 x 2.16 = 73.44 um
   core height 71.28 um, core width 5,026.2 / 71.28 = 70.51 um

The core is 71.28 um high and 70.52 um wide (1,306 sites, the nearest whole
number, as the floorplan rounds it), which leaves 1.46 um to the die's west
and east edges, more than the 1.08 um to the south and north. The outline follows the synthesized area, so a
tile whose cells with scan exceed 2,947 um2 (1.1% above the draft) takes 35 x
2.16 = 75.60 um. The array then grows by 8.64 um each way, to a die of 354.24
x 384.48 um (aspect 1.085, 136,200 um2), the farthest distribution grows to
535 um (about 299 ps, within the 450 ps below), and the other figures move
with it.
The 175 pins span 66.81
um at eight M5 tracks, which leaves 3.3 um to each corner of a 73.44 um edge.
If the pins do not fit beside the rows' end caps, the pitch goes to seven
tracks (58.5 um).

The built tile came out above the threshold. Flat synthesis gives 22,108
cells, 2,011 flops, 69 clock gates and 2,800.7 um2, which is 2,947.3 um2 of
logic with scan, so by the rule the tile takes 75.60 um, with a core of 69.17
x 73.44 um at 58.0% (floorplan log of the tile's first build). The figures
below are the plan's for 73.44 um. Those that move are given here for the
built tile, read off a trial floorplan of the top, and are planned until the
top is built. *juliet-cpe specification*, section Floorplan, carries them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 73.44 um tile, as planned
     - 75.60 um tile, as built
   * - tile's signal pins, clock pin
     - 3.32 to 70.14 um, 29.44 um
     - 4.43 to 71.24 um, 30.54 um
   * - array
     - 326.16 um square
     - 334.80 um square
   * - die
     - 345.60 x 375.84 um (1.088, 129,890 um2)
     - 354.24 x 384.48 um (1.085, 136,200 um2)
   * - rows 0 to 3 start at y
     - 43.20, 127.44, 211.68, 295.92 um
     - 43.20, 129.60, 216.00, 302.40 um
   * - columns start at x
     - 12.96, 97.20, 181.44, 265.68 um
     - 12.96, 99.36, 185.76, 272.16 um
   * - C01, C12, C23 start at y
     - 116.64, 200.88, 285.12 um
     - 118.80, 205.20, 291.60 um
   * - ``in_*`` and ``out_*`` centers
     - 86.40, 259.20 um
     - 88.52, 265.64 um
   * - ``core_clk`` pin, split node
     - y = 206.28, (176.04, 206.28) um
     - y = 210.60, (180.36, 210.60) um
   * - tiles' clock pins at x
     - 42.40, 126.64, 210.88, 295.12 um
     - 43.50, 129.90, 216.30, 302.70 um
   * - channel and quarter nodes at x
     - 168.76, 84.52 and 253.00 um
     - 173.10, 86.70 and 259.50 um
   * - tree to the tiles' clock pins
     - 400 um, about 385 ps at SS
     - 410 um, about 390 ps at SS
   * - farthest distribution
     - 523.7 um, 31 ps left for the detour
     - 535.7 um, 23 ps left for the detour
   * - shortest distribution
     - about 97 um, hold 23 ps short at FF
     - about 101 um, hold 22 ps short at FF
   * - longest return
     - 410.0 um
     - 413.3 um
   * - bumps, VDD and VSS
     - 56 and 49, cells within 34.6 and 36 um
     - 56 and 49 from a centred field, cells within about 40 um

The die stays within the top's limits, which now hold it to 136,500 um2 and
1.10. The band stays at 43.20 um, and the derates of the unshared clock paths
stay at about 31 and 38 ps at SS. With the first VDD bump 11 um from the west
edge, the east edge's cells would lie 43.2 um from the last VDD bump column,
so the build centres the field of both rails on the die (first VDD bump at
14.62 and 17.24 um), which keeps every cell within about 40 um of a bump
column and row of either rail.

Array and band
--------------

The array is four columns by four rows of 73.44 um with channels of 10.8 um.
Rows 0 and 2 are mirrored (MX), so that rows 0 and 1 face each other across
C01 and rows 2 and 3 across C23. The channel C12 between rows 1 and 2 has no
pins on either side, and no tile's pins face the die's edge. Row r holds
tiles 4r to 4r + 3, inner columns first, as in release 1.0.

::

   array width   4 x 73.44 + 3 x 10.8  =  326.16 um
   array height  4 x 73.44 + 3 x 10.8  =  326.16 um

The band holds the top's logic as in release 1.0. The top at synthesis with
16 tiles is estimated at 24,300 cells and 3,120 um2, plus 0.0729 um2 for each
of about 3,890 flops made scan, so 3,400 um2 (see `Top cell count`_). The
register block and the fabric clock leave the band for a strip of 12.96 um
along the west edge, beside the AHB pins, which also holds the core clock's
root (see `Clock`_). That takes the register block's 1,959 cells and its four
new coefficient words (about 300 um2 with scan) out of the band. Planned at
22% over the array's width, as in the specification, the band is

::

   (3,400 - 300) / 0.22 / 326.16  =  43.2 um,  taken as 20 x 2.16 = 43.20 um

and the die is

::

   width   12.96 + 326.16 + 6.48   =  345.60 um
   height  43.20 + 326.16 + 6.48   =  375.84 um
   aspect  375.84 / 345.60         =  1.088
   area                               129,890 um2

We call the top near-square when its longer side is at most 10% longer than
its shorter. The outline meets that at 1.088 and stays under the die area of
146,000 um2 in the top's limits. Without the west strip the band would have
to hold the register block too, and at the same height the aspect would be
375.84 / 339.12 = 1.108.

================ ============ ================= ===================
Row              Orientation  Tile y (um)       Pins at y (um)
================ ============ ================= ===================
0 (tiles 0-3)    MX           43.20 to 116.64   116.64, in C01
1 (tiles 4-7)    R0           127.44 to 200.88  127.44, in C01
2 (tiles 8-11)   MX           211.68 to 285.12  285.12, in C23
3 (tiles 12-15)  R0           295.92 to 369.36  295.92, in C23
================ ============ ================= ===================

The columns start at 12.96, 97.20, 181.44 and 265.68 um. C01 runs from 116.64
to 127.44 um, C12 from 200.88 to 211.68 um and C23 from 285.12 to 295.92 um.
The ``in_*`` pins stay centered a quarter of the die's width from its west
edge (86.40 um) and the ``out_*`` pins three quarters (259.20 um).

Distribution and return
-----------------------

The input registers sit at (86.40, 21.60 um), by the ``in_*`` pins half way up
the band. The farthest port pin is the east end of tile 15's pins, in row 3
of the east column, at (335.82, 295.92 um).

::

   east   335.82 - 86.40   =  249.4 um
   north  295.92 - 21.60   =  274.3 um
   total                      523.7 um

That is 0.9% more than release 1.0's 519 um, about 236 to 293 ps at SS.
Release 1.0 left the top 420 ps of the tile's input budget and counted the
derates and the route's detour as about 50 ps. With the derates of the
four-row tree (see `Clock`_) that does not hold at the far tile:

::

   clock to output at the input register        70 ps
   wire, upper estimate                         293 ps
   5% derate on the unshared clock paths        38 ps
   5% derate on the data path (363 ps)          18 ps
   total before the detour                      419 ps

so release 2.0 gives the top 450 ps of the tile's input budget (470 ps for
``in_valid``), which leaves 31 ps for the detour. The tile's side of the
crossing is a pin-to-register path with no logic, which keeps more than 350
ps of slack after the remaining 439 ps less setup and uncertainty. The tile's
port budgets in its sign-off configuration change to match.

The return runs from tile 15's ``out_wsum`` pins, whose east end is 42.82 um
into the tile (308.50 um), to the argmin at the middle of the band (172.80,
21.60 um):

::

   east   308.50 - 172.80  =  135.7 um
   north  295.92 -  21.60  =  274.3 um
   total                      410.0 um

against release 1.0's 387 um, about 220 ps at SS. With the return register's
setup of about 30 ps, the derates and the detour this stays within the 330 ps
that the tile's output budget of 0.33 ns leaves the top.

The crossings to the nearest row are shorter than in release 1.0. Row 0's
pins face C01 94 um above the band's middle, against 111 um, and tile 2's pins
end 3.3 um east of the input registers, so the shortest distribution runs
about 97 um where release 1.0's ran about 129 um, about 9 ps less at FF. With
the derates of the unshared clock paths at FF (about 16 ps, see `Clock`_), the
hold arithmetic of the specification's section Clock skew gives

::

   shortest crossing at FF                       61 ps
   crossing skew                                -40 ps
   hold uncertainty                              -8 ps
   hold time at the port register               -20 ps
   derates on the unshared clock paths          -16 ps
   left                                         -23 ps

so the top's hold repair must add delay on the crossings to rows 0 and 1.
We count one hold buffer on each of their port bits, up to 1,200, in the top's
cell count.

Clock
=====

Release 1.0's clock pins at the tiles see about 450 ps at SS, and the
registers on either side of a crossing 599 to 667 ps, three quarters of a
period. Most of that is the run from the ``core_clk`` pin along the band and
up the trunk, about 370 um of wire and two buffers before the split node.

Release 2.0 puts the ``core_clk`` pin on the west edge at the center line of
C12 (y = 206.28 um), which is still the west edge that the requirements ask
for. The root buffer sits in the west strip beside it and drives a run east
along C12, which has no pins, to the split node where C12 crosses the channel
between columns 1 and 2 (176.04, 206.28 um). That is 176 um and one
repeater. From the split node the tree is the H-tree of release 1.0, twice:

================================== =========== ==========
Segment                            Wire (um)   Buffers
================================== =========== ==========
pin to the split node, along C12   176         root, 1
split node to C01's or C23's node  91.5        split node
channel node to a quarter node     84.2        channel node
quarter node to a column node      42.1        quarter node
column node to a leaf and its pin  about 6     column node, leaf
================================== =========== ==========

The tiles' clock pins keep their place in the pin order, 29.44 um from the
tile's west corner, so they face C01 and C23 at x = 42.40, 126.64, 210.88 and
295.12 um. A channel's node sits at their midpoint (168.76 um) and the
quarter nodes at 84.52 and 253.00 um. Each column node drives one leaf for the
row below its channel and one for the row above, so all 16 pins hang on
leaves of their own and see the same tree. The band's tree hangs from a feed
buffer beside C01's node, as in release 1.0, through a run of about 97 um
down the channel between columns 1 and 2.

Scaled from release 1.0 (about 0.35 ps per um of buffered M6 and M7 wire and
about 35 ps per buffer at SS), seven buffers and 400 um of wire bring the
tiles' clock pins to about 385 ps at SS, 65 ps earlier than in release 1.0,
and the port registers to about 545 ps, 61% of a period, with the tile's own
tree at about 160 ps (2,019 flops over 73 um, against about 200 ps over 93
um). These are estimates, to be
read off the first clock tree.

The 5% derates act on the clock paths that launch and capture do not share.
For rows 0 and 1 the shared part ends at C01's node. From there the tile
side runs about 150 ps to the pin and 160 ps in the tile, and the band's side
the same, since it is balanced to it. For rows 2 and 3 the shared part ends
at the split node and each side adds about 67 ps. The derates then take about
0.05 x (310 + 310) = 31 ps from a crossing's setup slack for rows 0 and 1
and 0.05 x (377 + 377) = 38 ps for rows 2 and 3 at SS, and about half at FF.
These derates act in every setup and hold check of a crossing. They are
counted in the tile's input budget and in the hold arithmetic above, not in
the crossing skew, which flat timing reads as the spread of arrival times.

The crossing skew of 40 ps keeps the shares of the specification: 5 ps
across the 16 tiles' clock pins, 10 ps within a tile's port registers, 15 ps
across the top's crossing registers within their window, and 10 ps for the
part of the arrival spread that the derates make, 5% of the difference
between the two sides' unshared delays.

The tile's port branch
----------------------

Release 1.0's port branch met 9.2 ps at placement and spread 19.4 ps on the
routed tile (188.7 to 208.1 ps from the clock pin at SS). The ``out_wsum``
registers behind their gate were the earliest and ``in_valid``'s four
registers, one under each lane, the latest. The branch was balanced only on
the placement estimate. Release 2.0 closes it in three steps:

* The tile is smaller, so the port registers' groups lie about 24 and 48 um
  from the pin edge, not 30 and 60 um, and the branch has less wire to
  misjudge.
* ``in_valid``'s four registers are placed by the pin edge with the other
  port registers, not under their lanes. Their fan-out then runs into the
  lanes on data wires.
* After global route the branch is balanced again on the route's parasitics,
  by the drive and Vt of its leaves only, which moves no cell. A scripted ECO
  on the routed tile repeats this on extracted parasitics at SS, and the route
  stage fails when the branch spreads more than 10 ps there.

Power grid and IR drop
======================

The split of 2.25% to the top and 0.75% to the tile stays. Release 1.0's top
dropped 1.97% and its tile 0.188%.

The block draws less. From release 1.0's 260.7 mW for 12 tiles and 30.5 mW
for the top at full load (TT), a tile of 21,900 cells and 2,019 flops draws
about 13.5 mW, 16 tiles 216 mW, and the top about 33.5 mW, so the block about
250 mW. The die is 10% smaller, and with the bump grid placed as in release
1.0 (a VDD bump on the center) VDD would get 7 x 7 bumps. We place the grid
instead with its first VDD bump 11 um from the die's west edge and 9 um from
its south edge. VDD then gets 7 columns by 8 rows (56 bumps) and VSS 7 by 7
(49), each pad inside the die. No cell is more than 34.6 um across from a VDD
bump column, or 36 um from a VSS one, against release 1.0's 25 and 33 um.

=============== ========= ========== ===================================
                Bumps     mW a bump  Against release 1.0 (63 and 48)
=============== ========= ========== ===================================
VDD             56        4.46       0.96
VSS             49        5.10       0.84
=============== ========= ========== ===================================

Scaled by the current per bump the top's drop would be about 1.9%, but the
east and west edges lie farther from a bump column than in release 1.0, so
this is a first figure only. The power grid stage of the first floorplan runs
a static IR analysis on the new grid, and the grid's straps are widened there
if it reads above 2.0%. The tile's drop, scaled by its current over its own
width, is about 0.15%.

Scan
====

The tile's 2,019 flops make two chains of 1,009 and 1,010. The top's core
flops grow by the four tiles' return registers (64), the argmin's fourth
group, and the configuration copies of four more tiles, to about 3,300, in
two chains of about 1,650. Its fabric chain grows by the four coefficient
registers and their transfer words to about 590. Every chain stays under
2,000 flops, the longest with 17% to spare, and the block has 35 chains.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 28 18 16 16 22

   * -
     - Full load (TT)
     - Idle
     - Half load
     - Source
   * - release 1.0 tile
     - 21.7 mW
     - 7.1%
     - 55.5%
     - measured
   * - release 2.0 tile
     - about 13.5 mW
     - about 9.6%
     - about 55%
     - estimate
   * - release 1.0 top
     - 30.5 mW
     - 11.1%
     - 57.2%
     - measured
   * - release 2.0 top
     - about 33.5 mW
     - about 11%
     - about 57%
     - estimate
   * - release 2.0 block
     - about 250 mW
     - about 9.8%
     - about 55%
     - estimate

The tile's idle share rises, because its ungated part (the port registers, the
valid chains and the tree above the gates) stays while its gated logic
shrinks. The estimate keeps that part at 1.3 mW a tile. Both ratios stay
well inside 15% and 60%.

Top cell count
==============

The top's limits give it a planned size of 38,000 cells, twice the
specification's estimate of 19,000, and the tile 52,000. Sign-off's ``size`` check holds the
synthesized netlist, buffers and ties aside, to 1.5 times the planned cells,
which is 57,000 for the top and 78,000 for the tile. No limit bounds the
routed count. Release 2.0's top is estimated at about 24,300 cells at
synthesis and its tile at about 21,900, well inside both. Release 1.0's top
synthesizes at 22,913 cells with 12 tiles (22,840 in the first synthesis's
record) and routes at 34,554. We counted the cells that
the flow added on the release 1.0 build, by what each serves (run record
*Release 1.0 top, cells after synthesis*, ``scripts/added_cells.sh``):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Added cells
     - Release 1.0, 12 tiles
     - Release 2.0, 16 tiles (estimate)
   * - repeaters on buses to every tile (``in_data``, ``cfg_penalty``, ``in_valid``, ``core_rst_n``, ``scan_en``)
     - 6,091
     - 6,940
   * - repeaters on each tile's own nets (``cfg_cos``, ``cfg_sin``, ``cfg_enable``, ``scan_in``)
     - 1,121
     - 1,590
   * - repeaters on the returns (``out_wsum``, ``scan_out``)
     - 1,322
     - 1,880
   * - hold buffers
     - 2,513
     - 2,630
   * - repeaters in the band and from other ports
     - 1,062
     - 1,130
   * - clock trees
     - 607
     - 660
   * - port buffers
     - 322
     - 340
   * - added in all
     - 13,038
     - 15,170
   * - synthesis buffers removed at placement
     - -1,397
     - -1,480

A bus to every tile runs up the channel between columns 1 and 2
and along the two pin channels, about 860 um of tree a bit against release
1.0's 910 um, but to 16 pins instead of 12. We scale it by 1.14, half way
between the two. A tile's own nets scale with the count and with their mean
length, 7% longer in the four-row array, so by 1.42, and the returns alike.
Of the hold buffers, 640 are on the input port registers and 700 on the delay
line, neither of which grows with N, and the rest grow with the band's
registers. The crossings to rows 0 and 1 add up to 1,200 hold buffers (see
`Distribution and return`_). The top then comes to 24,300 + 15,170 + 1,200 -
1,480, about 39,200 cells routed.

Three changes take out cells that the timing does not need. No limit asks
for them, so each is judged on what it does to the timing:

* The input port registers take 640 hold buffers, because their gates' clock
  arrives later than the mean that the ``in_*`` budgets count from. Their
  gates get a branch of their own, balanced to the band's mean as the tile's
  port branch is. It is judged by the hold buffers that it saves on those
  registers (target 500 fewer) and by their hold slack at FF.
* The delay line is a shift with no logic between stages, so skew between two
  neighbouring stages' gated clocks becomes a hold repair (700 buffers). The
  band's tree is built with each stage's gates on leaves ordered along the
  line. It is judged by the hold buffers saved on the line (target 400
  fewer) and by the line's hold slack at FF.
* Release 1.0 cuts every long net into runs of 70 um after placement,
  because extraction put the coupling of a long straight wire at its far end
  and doubled the delay of 160 um runs against the global route's estimate.
  That cut added 3,310 of the 9,590 repeaters (the placement database holds
  the rest). On the nets that global route puts on M6 and M7, whose tracks
  are wider, release 2.0 cuts at 100 um, but only where extraction shows a
  100 um run on those layers within 20 ps of its estimate. Elsewhere the cut
  stays at 70 um. Scaled to 16 tiles, target: 1,200 fewer.

With all three the top comes to about 37,100 cells routed, and the block to
about 390,700 (see `Cell count`_). Without them the block would hold about
392,800 cells, still 9.7% under 435,000. ``scripts/added_cells.sh`` runs on the
placement and global-route databases of each pass, and its census shows
what each change saved and which group to take up next. A pass is routed
whatever its count. An earlier version of this plan stopped a pass whose
global route held more than 37,500 cells, reading the 38,000 as a bound on
the routed top, which it is not (*juliet-cpe design review*, section Review
of the release 2.0 plan, T9).

How the new lane is proved equal
================================

Three checks stand behind the claim that release 2.0's outputs equal release
1.0's.

The first is a formal equivalence check of one lane, from the rotated
components and the penalty table to the metric, of release 2.0's metric unit
against release 1.0's ``cpe_scorer`` and ``cpe_min16``. Both pipelines run
with their gates forced on, and each register is replaced by a wire, so the
two lanes become functions of the same inputs. The stages match one for one,
since both have four and both read the penalty in stage 6, so each collapsed
function is what its pipeline computes for one group. A select in front of
both lanes limits the rotated components to [-63, 64], the range that the
rotators give. The miter is built by a Yosys script under ``make`` and must be
proved for every input. An undecided proof fails the check, and the check is
seen to fail on a copy of the metric unit with u = m for m <= 7, for which
the counterexample of step 3 above exists.

We tried this on the draft lane (run record *Release 2.0 lane draft*). The
miter has 45,651 variables and 127,945 clauses after the collapse, and
neither Yosys's SAT solver (30 minutes) nor ABC's ``cec`` (15 minutes) decided
it. The two lanes share no internal signal, since one forms 16 sums and a
minimum and the other a sum, a sort and a minimum of five, so the solver gets
no help from structure. Release 2.0 therefore proves it in two steps, each of
which is complete:

1. Each lane is proved equal, by SAT on the collapsed miter, to a reference of
   the form min over s of (D_s(r) + P[s]) built from its own structure. For
   release 1.0 the reference groups the lane's own 16 distance sums by shell
   and takes the lowest of each group (D_s is the top value, 16,383, where a
   shell has no candidate). For release 2.0, D_s is the sum of I plus 392 s -
   28 U_s from its own stage registers. Each reference shares all its
   arithmetic with its lane. For release 2.0 that lets one miter decide. For
   release 1.0 it did not: the lane adds each penalty before its 16-way
   minimum and the reference after, and the miter alone stayed undecided in
   30 minutes. Its step 1 is therefore a chain of SAT lemmas, each assuming
   only those before it, that the lane's metric and the reference are each at
   most every one of the lane's 16 scores and equal to one of them (run record
   *Lane equivalence of release 2.0*).
2. D_s depends on the rotated components alone, so the two lanes' D vectors
   are compared by simulation over all 128^4 vectors of rotated components in
   [-63, 64], which is exhaustive. Two functions min_s(D_s + P[s]) agree for
   every penalty table in [0, 255]^5 exactly when their D vectors agree after
   every entry more than 255 above the lowest is set to the top value, since
   such an entry never gives the minimum and every other entry is the output
   for the table with P[s] = 0 and 255 elsewhere. The simulation compares the
   vectors so clipped.

Each step must be seen to fail once, the first on a copy of each lane with
one distance sum changed and the second on the u = m copy above. An undecided step fails the
check, and the item stays open.

The second check is the testbench and the model, unchanged, on release 2.0's
RTL with N = 16. Its near-level ties catch a threshold at +-7 moved by one and
every single penalty bit in release 1.0's lane. The third is the tile's mutant
check, whose draw changes with the new RTL.

What release 2.0 implements
===========================

* ``cpe_metric`` in place of ``cpe_scorer`` and ``cpe_min16``, one module in
  one file, with the tile's lane valids renamed for its stages.
* NUM_TILES = 16 in ``juliet_cpe``.
* The gate table file's stage counts (see `Lane pipeline and clock gates`_).
* The tile's input budget of 450 ps (470 ps for ``in_valid``) in its
  sign-off configuration and constraints.
* The floorplan, clock, power grid and pin scripts for the outline above, the
  west strip, the port branch's balance and ECO, the input registers' clock
  branch, the delay line's leaf order, the 100 um cut on M6 and M7 where
  extraction allows it, and the new bump grid.
* The lane equivalence check, and the cell census at placement and global
  route.
* The specification, the interface's examples for 16 tiles, and the README.

Locked for release 2.0: ``tb/juliet_cpe_tb.sv``, ``tb/juliet_cpe_gate_tb.sv``,
``model/juliet_cpe_model.py`` and ``tests/cases/gen_vectors.py``, with the
reset and scan benches (``tests/reset_x/juliet_cpe_reset_x_tb.sv``,
``tests/scan/scan_flush_tb.sv``). The 16-tile vectors are generated by the
locked generator, and ``make vectors-check`` holds them to it.
