=========================
juliet-cpe design review
=========================

Before any design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults they could show. Their findings are R1 to R15 below, and
every fix is now part of *juliet-cpe specification*. The plan as fixed was then
reviewed a second time in the same way, which gave S1 to S4. S5 was found
later, while the reference model was built.

A covering run named ``+test=...`` is a run of the top-level testbench. All
twelve bench runs exist and pass on the RTL as built, and the status column
gives the state of every other check.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - At half load a window spanning a fixed four cycles held 8 symbols
       instead of 16.
     - serious
     - The window takes the 16 valid symbols nearest its center, searching up
       to four cycles each way, with four cycles of look-ahead and a latency
       of 20.
     - ``+test=half_load``, ``+test=bursts``
     - passes
   * - R2
     - Held registers repeat stale values, so a window counted some groups
       twice at half load and reused old sums at the end of a burst.
     - serious
     - Each window term is selected by its own valid bit at the adder, and the
       window register loads on the center group's valid.
     - ``+test=half_load``, ``+test=bursts``
     - passes
   * - R3
     - After new coefficients were applied in traffic, about 14 groups were
       derotated with coefficients that had not scored them.
     - serious
     - The derotator's copy loads a fixed pipeline distance after the tiles'
       copy.
     - ``+test=config_apply``
     - passes
   * - R4
     - Valid bits in the unreset delay line let about 15 old groups out after
       a short core reset, and left ``out_valid`` unknown after power-on.
     - serious
     - The valid bits form their own reset pipeline on the free-running
       clock, and the delay line holds data only.
     - ``+test=core_reset`` and the four-state reset simulation
     - passes, on the RTL and on the netlists of the tile after its clock
       tree and of the placed top
   * - R5
     - Reset registers behind a valid-enabled clock gate saw no edge during
       reset, so p kept its old quadrant or stayed unknown.
     - serious
     - Every reset register runs on the free-running clock, and the mask never
       stops a tile's valid pipeline or reset registers.
     - ``+test=core_reset``, ``+test=tile_mask``, netlist runs from random
       starts
     - passes on the RTL and on the routed netlists of both levels
       (sign-off's gate simulation at each level, *Top, third pass to GDS*)
   * - R6
     - A core reset cleared the core's configuration, which then reloaded late
       and from a register that held either unapplied defaults or random
       values.
     - serious
     - A core reset alone keeps the working configuration, which returns to
       defaults only under both resets. The transfer register has no reset and
       is stable while a request is outstanding.
     - ``+test=core_reset``, ``+test=fab_reset``, ``+test=both_resets``
     - passes
   * - R7
     - An ICGx1 driving 32 flops gave 201 ps of clock slew at TT and 170 ps of
       delay at SS.
     - serious
     - Gates are sized for their load, at most 32 flops on an ICGx5, and the
       gate's delay counts in the enable budget.
     - placed timing and clock-slew check of the tile
     - passes: the routed tile's clock slew is 21.6 ps at TT against the
       60 ps limit (*Tile routing, hold repair of the shift paths and
       finishing*)
   * - R8
     - Clock-gate enables came straight from ports across the array, and the
       tile-side path failed by about 200 ps.
     - serious
     - The input registers sit by the pins. The tiles' port registers and the
       top's return registers are not gated, and the tile has no output valid.
     - placed timing of the top and the tile port budgets in signoff
     - placed timing of the top is within 5% of the period (WNS -0.3 ps,
       *Top placement*), and the tile's port budgets pass ``signoff --early``.
       Flat timing of the routed seventh pass meets setup in func at SS
       (+2.3 ps), TT and FF, with no hold buffer behind a tile's functional
       input (*Seventh pass: honest views, the tile's hold budget from flat
       timing, crossing trims*); release 1.0, built again from scratch,
       gives the same figures (*Release 1.0*), and so does the eighth pass,
       whose top was rebuilt with the new tile views (*Eighth pass: the
       tile's views against flat timing*). The sixth pass had missed by 31.9 ps
       through such a buffer, not on a gate enable
   * - R9
     - A re-enabled tile could win with a partial window, an exact N/2 jump
       down could slip the quadrant for good, and an all-masked array had no
       winner.
     - serious
     - A tile rejoins only when its whole window comes from enabled cycles, a
       tie holds p, and with no eligible tile p holds.
     - ``+test=tile_mask``, ``+test=phase_ramp``
     - passes
   * - R10
     - The tiles saw the reset one cycle after the top, so after a one-cycle
       reset a stale group moved p off 0.
     - moderate
     - The reset reaches the top's logic and every tile through equal stages.
     - ``+test=core_reset``
     - passes
   * - R11
     - With levels at 8 and 24 a corner point clipped in the 6-bit input for
       carrier phases from 23 to 67 degrees.
     - moderate
     - Levels are 7 and 21, and the equalizer scales to them.
     - the model's self-test, ``+test=phase_ramp``
     - passes
   * - R12
     - Spending the whole 100 ps skew budget at the crossings failed hold by
       about 58 ps at FF on some 1,200 port bits.
     - moderate
     - Skew at the crossings is held to 40 ps, the top's tree is balanced to
       the tile's insertion delay, and the channels keep room for hold
       buffers.
     - flat timing at FF and the skew script
     - flat timing of the routed seventh pass gives a crossing skew of
       36.7, 35.6 and 38.7 ps at SS, TT and FF and meets hold at every
       corner in func and shift (+1.5 ps at FF), after the finishing
       stage's crossing trims (*Seventh pass: honest views, the tile's hold
       budget from flat timing, crossing trims*), and release 1.0 the same
       (*Release 1.0*), and the eighth pass the same again (*Eighth pass:
       the tile's views against flat timing*). The port branch still
       spreads 19.4 ps routed against its budget of 10 ps. The sixth pass
       turned the array, gave the tiles' clock an H-tree and each tile's
       port registers a branch of their own, and read 42.1, 42.1 and
       41.8 ps, with hold missed by 2.7 ps at FF (*Top, sixth pass*). The fifth
       routed top gave 42.6, 46.9 and 50.8 ps at SS, TT and FF over 4,044
       crossing pairs (*Top, fifth pass: crossing registers balanced to the
       tiles' window*), the fourth 70.6, 58.0 and 55.1 ps.
   * - R13
     - Floating-point rounding gave 31 for the default coefficients that fall
       on exactly 31.5.
     - minor
     - The defaults are exact round half up, held as integers.
     - the model's self-test, ``+test=both_resets``
     - passes
   * - R14
     - The min16 candidate index was never read, so its logic could not be
       observed or tested.
     - minor
     - min16 keeps the value only.
     - none needed
     - no run needed
   * - R15
     - Packing, widths, penalty sign and the phase that ``out_phase`` carries
       were not stated, which blocked a bit-exact model.
     - minor
     - The specification states each.
     - the model's self-test and every bench run
     - passes

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - With N = 16, p = 0 after reset and a steady carrier near 45 degrees,
       tile 8 won every group. Tiles 8 and 56 are equally near, so p held for
       ever and the samples stayed 45 degrees wrong. A single enabled tile 8,
       or a 45 degree move while the estimator was disabled, did the same.
     - serious
     - A tie holds p for one decision group only. The first tie after reset,
       or a second tie in consecutive decision groups, keeps the quadrant and
       takes tile k.
     - ``+test=phase_ramp``
     - passes
   * - S2
     - The selected-coefficient register held while p held and had no reset.
       After a core reset with p = 5 and the estimator disabled, p became 0
       but tile 5's coefficients stayed. New coefficients applied for tile 5
       while p held were also missed.
     - serious
     - The selected coefficients reload on every valid group from the
       derotator's copy for tile p mod N.
     - ``+test=config_apply``, ``+test=tile_mask``, ``+test=core_reset``
     - passes
   * - S3
     - Masking a tile stopped its clocks with up to 11 groups inside. Its
       frozen window sum could win for 11 groups, or those groups lost a tile
       that the model still counted.
     - serious
     - The mask travels with the boundary group to the argmin, and the tile's
       stages keep running for groups already inside and for the look-ahead
       of the last windows, from a mask history of five cycles.
     - ``+test=tile_mask``
     - passes
   * - S4
     - A core reset between the two coefficient loads left the tiles with the
       new coefficients and the derotator with the old.
     - serious
     - A core reset alone leaves the timer of a load running, so every
       delayed copy still loads at its fixed lag and the derotator agrees with
       the tiles. Only both resets together clear the timer and the copies,
       and the core takes no new apply while in reset.
     - ``+test=core_reset``
     - passes
   * - S5
     - The window saturation at 65,535 cannot be reached. With 6-bit inputs
       the largest window sum is 64,816, so the saturation can be neither
       covered nor usefully mutated.
     - minor
     - None. The saturation is kept as the specification states.
     - ``+test=extremes``, which reaches the largest sum
     - passes

Review of the closure's floorplan and clocking
==============================================

The closure turned the array so that no tile's pins face the die's edge and
designed the top's clock to the tiles as an H-tree (*juliet-cpe
specification*, Array and band, Clock distribution). Those sections were given
with the requirements to a reviewer with no part in them, who worked concrete
cases through them in the same way. R16 to R23 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R16
     - With the band's tree hung beside the split node, the clock latency
       that a crossing's two sides don't share was about 400 ps on each side,
       and its 5% derates exceeded the 10 ps that the skew budget gives them.
     - serious
     - The band's root is fed from C01's node, so the root, run, trunk, split
       node and C01's node are shared. The tile's port branch is matched to
       the tile's mean clock arrival rather than left free.
     - flat timing at SS, TT and FF
     - open: the routed sixth pass reads flat setup -31.9 ps at SS and
       crossing skew 42.1, 42.1 and 41.8 ps at SS, TT and FF (*Top, sixth
       pass*)
   * - R17
     - The specification's insertion estimates were low: root to split node
       170 to 181 ps and split node to a pin 160 to 176 ps at SS (99 to 107 ps
       at FF), against 150 and 120 ps.
     - moderate
     - The specification gives no estimate any more, and each pass's record
       gives the measured insertion of every branch.
     - the clock tree stage's log and the pass's record
     - done: the tiles' clock pins at 435.6 to 438.4 ps at SS with derate
       on the clock tree stage's estimate (*Top, sixth pass*)
   * - R18
     - The tile's input budget of 360 ps did not cover the longest
       distribution (519 um, up to 388 ps with the clock-to-output, derates
       and detour), nor the output budget of 260 ps the longest return.
     - serious
     - The tile keeps 420 ps at its inputs (440 ps for ``in_valid``) and
       330 ps at its outputs for the top.
     - the tile's port budgets in ``signoff``, flat timing
     - passes in the tile's sign-off run (*Top, sixth pass*)
   * - R19
     - The ``cfg_*`` buses leave the register block at the west end of the
       band, about 575 um from tile 11's pins, which takes about 388 ps
       against the 360 ps that the tile then left the top.
     - serious
     - The tile's input budget is now 420 ps (R18). Whether the route meets it
       is judged in flat timing, and if not the configuration's source
       registers must sit nearer the array's center.
     - flat timing at SS
     - passes on the routed sixth pass: no configuration path misses in
       flat timing at SS, where the worst is a sample lane to tile 10
       (*Top, sixth pass*)
   * - R20
     - Nothing bounded the offset between the tile's port branch and the
       rest of the tile's tree, so the paths between port and core registers
       could lose an unbounded share of the cycle.
     - moderate
     - The tile's clock tree stage matches the branch's mean to the core
       registers' mean and stops when the branch is more than 20 ps early,
       14 ps late or spread more than 10 ps.
     - the tile's clock tree stage
     - passes on the stage's estimate: the branch at 291.7 to 300.9 ps
       against the core registers' mean of 295.7 ps. Routed, the branch
       spreads 19.9 ps, over its 10 ps budget (*Top, sixth pass*)
   * - R21
     - The two sides of a crossing may scale differently from SS to FF by 4
       to 11 ps, which no line of the skew budget holds.
     - moderate
     - Both sides are built of LVT buffers and mostly wire, so that they scale
       alike. The margin is judged at every corner in flat timing.
     - flat timing at SS, TT and FF
     - open: the crossing skew of the routed sixth pass no longer grows
       from SS to FF (42.1 and 41.8 ps), but misses at both (*Top, sixth
       pass*)
   * - R22
     - In C01 a column node drives two leaves and in C12 one, so the C12 pins
       arrive about 1.5 ps earlier.
     - minor
     - None. It fits the 5 ps budget of the tiles' clock pins.
     - the clock tree stage's log
     - passes: the tiles' clock pins within 2.8 ps at SS (*Top, sixth
       pass*)
   * - R23
     - ``scan_en`` is held by case analysis in both modes, so no budget or
       timing covers its own transition across the die to every tile.
     - moderate
     - ``scan_en`` changes only between shift cycles, at 100 MHz, and is held
       stable for the capture cycle (launch off capture), so it has a whole
       shift period to settle. The integration notes state the rule.
     - none: the transition is not timed
     - open

Review of the release 2.0 plan
==============================

*Release 2.0 plan* (16 tiles, the lane in shell form, a four-by-four array)
was given, with the requirements, release 1.0's specification and the locked
limits, to a reviewer who had no part in it. The reviewer recomputed the
plan's figures and checked the shell form against the 16-candidate minimum
over every four magnitudes from 0 to 64 under nine penalty tables and over 40
million random cases, at the plan's widths, and found no difference. The
faults found are T1 to T8, and the plan is fixed as the table says. T9 was
found later and is fixed the same way. The status column gives what release
2.0's first pass showed (run record *Release 2.0, first pass*).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - The equivalence check split into per-component proofs and per-shell
       proofs with four penalties at 255 does not prove equivalence: nothing
       shows that either lane's output has the form min over s of
       (D_s(r) + P[s]). A lane whose shell 1 term adds 1 when P[2] and P[3]
       are both even passes both proofs and gives 164 for 163 at
       r = (21, 0, 0, 0) under the default table. The stand-in simulation
       named eight tables where the plan lists five.
     - serious
     - Each lane is proved by SAT equal to a reference of that form built
       from its own structure, and the two D vectors, which depend on the
       rotated components alone, are compared by exhaustive simulation over
       all 128^4 vectors, clipped at 255 above their lowest entry.
     - the lane equivalence check of release 2.0, seen to fail on a lane
       with one distance sum changed and on the u = m copy
     - met: ``make lane-equivalence`` passes both steps (release 2.0 by one
       miter, release 1.0 by 135 lemmas and a miter, 268,435,456 of
       268,435,456 clipped D vectors equal), and each step fails on its
       broken copy (run record *Lane equivalence of release 2.0*)
   * - T2
     - The derates of the four-row tree's unshared clock paths (about 16 ps
       at FF) were set against the skew budget's 10 ps. With them the
       nearest crossing at FF, 97 um instead of 129 um, fails hold by about
       23 ps on up to 1,200 port bits of rows 0 and 1.
     - moderate
     - The derates are counted in the hold arithmetic and the input budget,
       not in the arrival spread. The top's hold repair covers those
       crossings, and one hold buffer a port bit is counted in the top's
       cell estimate (about 37,100 cells after the plan's three reductions).
     - flat timing at FF, the top's cell census at global route
     - met on the first pass: flat hold in func at FF +2.7 ps; the census at global route counts no hold buffer on the distribution to rows 0 and 1 (run record *Release 2.0, first pass*)
   * - T3
     - At the farthest tile (523.7 um) clock to output, wire and both
       derates come to 419 ps of the top's 420 ps share of the tile's input
       budget, which leaves nothing for the detour, and the 75.60 um
       fallback tile needs 425 ps.
     - moderate
     - The top gets 450 ps of the tile's input budget (470 ps for
       ``in_valid``). The tile's side has no logic and keeps more than 350
       ps of slack.
     - the tile's and the top's sign-off runs, flat timing at SS
     - open: the tile signs off with 450 and 470 ps (setup +8.9 ps at SS), but the top misses setup at SS by 26.0 ps on cfg_penalty to tile 15 and flat timing by 24.5 ps, so the route's detour took more than the 23 ps left (*Release 2.0, first pass*)
   * - T4
     - With the first VDD bump column 9 um from the west edge the last lies
       at 309 um, and cells near the east edge are 36 um from a VDD column
       against release 1.0's 25 um, so scaling the drop by current per bump
       does not hold.
     - moderate
     - The first VDD column moves to 11 um (7 VDD and 7 VSS columns, at most
       34.6 and 36 um from a cell). The power grid stage runs a static IR
       analysis on the first floorplan and widens the straps if the drop
       reads above 2.0%.
     - the power grid stage, the top's sign-off run
     - met on the first pass with the field centred on the die: sign-off's static drop 1.72% (VDD) and 1.63% (VSS) against 2.25%, tile 0.124%; no strap was widened
   * - T5
     - With the first estimate (2,801 um2) the tile's die, 73.46 um, was
       taken as 73.44 um, rounded down against the specification's rule,
       and its core came out wider than high.
     - moderate
     - The estimate is now the committed draft's (2,768.0 um2), which gives
       73.06 um rounded up to 73.44 um with a core of 71.28 x 70.52 um. The
       outline follows the synthesized area, and above 2,947 um2 the tile
       takes 75.60 um, for which the plan gives the die and the distances.
     - the tile's floorplan check in CI
     - met: the built tile is 75.60 um by the rule (2,947.3 um2 with scan); the CI floorplan check holds it and fails on release 1.0's 92.88 um
   * - T6
     - Seven buffers and 400 um of wire at the plan's own rates give about
       385 ps at the tiles' clock pins, not 350 ps, and about 545 ps at the
       port registers.
     - minor
     - Figures corrected.
     - the first clock tree's insertion report
     - read off the first clock tree: tiles' clock pins at 328.7 to 330.1 ps on the H-tree (estimate), then 405 ps after 8 delay buffers that meet the band's crossing registers at about 574 ps; the tiles' port registers at about 581 ps
   * - T7
     - The band was divided over the die's width, where the specification
       divides over the array's: 3,100 / 0.22 / 326.16 = 43.2 um, not
       41.04 um.
     - minor
     - The band is 43.20 um, the die 345.60 x 375.84 um (aspect 1.088,
       129,890 um2), and the distances follow.
     - the top's floorplan check
     - met: band 43.20 um, die 354.24 x 384.48 um (1.085) for the 75.60 um tile, in the top's floorplan report and sign-off's goals
   * - T8
     - Slips: the tile's margin under 26,000, the scorer total (lane 0 maps
       to 5,255 cells), the tile's IR drop by the plan's own rule (0.148%,
       not 0.12%), and a gate table given for stages 3 to 16 where the
       specification's tile ends at 14.
     - minor
     - Corrected. The return distance (408.9 um, 36.34 um by the reviewer's
       reading of the pin order) keeps the plan's longer figure, 410.0 um
       with the new band.
     - none needed
     - fixed in the plan
   * - T9
     - The plan took the top's 38,000 cells as a bound on the routed top and
       stopped a pass whose global route held more than 37,500. Sign-off's
       ``size`` check holds only the synthesized netlist, buffers and ties
       aside, to 1.5 times the planned cells (57,000 for the top, 78,000 for
       the tile), and no limit bounds the routed count.
     - moderate
     - The stop is dropped. The input registers' own clock branch and the
       delay line's leaf order stay, judged by the hold buffers they save
       and by hold slack at FF. The 100 um cut on M6 and M7 goes in only
       where extraction shows a 100 um run within 20 ps of its estimate.
     - the first pass's cell census at placement and global route
     - run: the census counts 7,748 cells added at placement and 16,675 at global route (1,405 removed), the routed top holds 39,968 cells and the synthesized 24,698 against sign-off's 57,000; the input registers' branch and the delay line's leaf order are not built yet (626 and 682 hold buffers on their paths)

The built tile came out at 2,947.3 um2 of logic with scan, 0.3 um2 above the
threshold of T5, so it takes 75.60 um and the die is 354.24 x 384.48 um
(1.085, 136,200 um2), as *Release 2.0 plan*, section Floorplan, foresaw. The
figures of T3, T4 and T7 move with it. The farthest distribution is 535.7 um, which brings the top's part of
the input budget to about 427 ps of the 450 ps and leaves 23 ps for the
detour. With T4's first VDD column at 11 um, the last would lie 43.2 um from
the east edge, so the build centres the bump field on the die instead (first
VDD bump at 14.62 and 17.24 um, every cell within about 40 um of a column
and row of either rail).
