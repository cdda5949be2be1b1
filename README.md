# juliet-cpe

juliet-cpe is the carrier phase estimator of one 4.5 GBd slice of a coherent
optical DSP. Every core cycle it takes four dual-polarization symbols from the
equalizer, scores them against NUM_TILES test phases in parallel, picks the
phase whose decisions fit best over a 16-symbol window, unwraps the quadrant,
and sends the derotated symbols with a 6-bit phase index to the soft demapper.
It is built in ASAP7 for 1.125 GHz at SS (0.63 V, 100 C) as two levels: the
hardened test-phase tile `cpe_tile`, placed NUM_TILES = 16 times, and the top
`juliet_cpe`. The function is specified in [juliet-cpe specification](doc/specification.rst)
and the ports and registers in [juliet-cpe interface](doc/interface.rst).

![Routed top level, release 2.0 closing pass](runs/juliet_cpe_route_2_0_closing.png)

The signed-off design is still release 1.0, at commit 52f3687, with 12 tiles:
both levels ended their sign-off runs SIGNOFF PASS, and it was built from
scratch and run with the release bars ([Release 1.0](runs/release_1_0.rst)).
To rebuild it, clone the repository, check out 52f3687, make `build/` an
empty folder and run `make -k signoff` (several hours); `make -k -j3 release
signoff` adds the runs with the release bars. Its sign-off compared the lock
of its time: the testbench, the vectors and the limits locked for release
2.0 differ (16 tiles, the new outline goals), so 52f3687's copies of those
files do not match the lock of today.

Release 2.0 is being built ([Release 2.0 plan](doc/release_2_plan.rst)): the
16 test phases of the requirements in a near-square four-by-four array, with
a lane (`cpe_metric`) that computes each symbol's lowest candidate score in
shell form from about two fifths of release 1.0's cells. Its tile is signed
off (SIGNOFF PASS). The top is not: its sign-off run fails on setup at SS
alone (-8.8 ps on 2 endpoints), which stands in signoff/pending and under
Status. The figures below are the closing pass's, built by `make` at 987ec4d.

## Release 2.0, closing pass

The closing pass mends the second pass's hold miss at FF, the port skew of
the out_phase registers and one clock pin's slew at their causes, with a
closing stage on the routed top (`flow/juliet_cpe/close.tcl`): the register
that the clock tree had hung 117 um from its driver moves to a leaf beside
it, the out_phase gate gets two clock buffers, 27 delay-line endpoints under
4 ps of hold get a buffer each, the whole top is routed again, and the Vt
swaps of `flow/juliet_cpe/eco.tcl` run again on that route. The tile is the
second pass's, built again by `make` with the same figures. Both levels ran
through `signoff` and the own checks on the same netlists ([Release 2.0,
closing pass](runs/release_2_0_closing_pass.rst); the earlier passes are in
[Release 2.0, second pass](runs/release_2_0_second_pass.rst) and [Release
2.0, first pass](runs/release_2_0_first_pass.rst)).

| Target | Specification | Closing pass of release 2.0 |
|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS | tile: setup +8.9 ps at SS, hold +4.9 ps at FF; top with the tiles' views: setup -8.8 ps at SS on 2 endpoints (cfg_penalty to tile 15), hold +0.9 ps at FF in both modes; flat: setup -7.2 ps at SS, hold +0.9 ps at FF |
| Throughput and latency | 4 symbols a cycle, at most 21 cycles | 4.0 and 20 cycles in every run of the bench at 16 tiles |
| Crossings | whole words, the interface's rules across resets | crossing bench: 22 of 22 runs and 300 extra seeds pass at clock ratios from 888.9/8000 to 16000/2000 ps (RTL of 4025b29); `crossings` passes in both sign-off runs |
| Size | about 435,000 placed cells | 409,499 routed (16 x 23,117 + 39,627), -5.9% |
| Tile outline | square, 58% at start | 75.60 x 75.60 um (2,947.3 um2 with scan), 58.0% at the floorplan |
| Top outline | at most 136,500 um2 and 1.10 | 354.24 x 384.48 um, 136,200 um2, aspect 1.085 |
| Scan chains | at most 2,000 flops | 35 chains, all flushed (tile 1,005 and 1,006 flops, top 3,912 on its own chains) |
| Static IR drop | top 2.25%, tile 0.75% | top 1.72% (VDD), tile 0.124% |
| Skew | 100 ps, 40 ps at crossings | flat 94.6, 70.5 and 56.0 ps at SS, TT and FF; crossing 34.0 ps at SS; sign-off's port skew at the top's ports 27.1 ps against 44.4 ps |
| Clock slew | 60 ps | worst clock pin of the top 43.0 ps at TT |
| Tile port branch | at most 10 ps | 12.4 ps at SS (open) |
| SLVT share | at most 28% | 17.2% |
| Power | idle at most 15%, half load at most 60% | 267.0 mW at full load (TT), idle 9.4%, half load 57.2% (SS: 13.1% and 58.4% of 225.8 mW) |
| Mutants and coverage | 26 of 30, 14 of 20; 90% | top 30 of 30 and 20 of 20 with the gate bench; tile 28 of 30 and 20 of 20 (survivor 17 listed, 30 cannot change an output); coverage 100% of lines and branches |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (28 checks); top: SIGNOFF FAIL on setup at SS alone, every other check passed (DRC, LVS, routing, IR, crossings, levels, the clock checks and the goals among them) |

## Release 1.0: the eighth pass, the tile's views against flat timing

* Each clock-to-output arc of the views is written twice, with the latest
  path's tables and with the earliest path's, told apart by a condition on
  `in_valid` so that the timer keeps both (the outputs do not depend on
  it). With one table, the latest path, hold at the tile's `out_wsum` read
  16.3 ps optimistic at SS.
* The tile's scan inputs' setup figures are also timed without clock
  latency, as the top's functional mode bounds them (180.9 ps optimistic
  before), and each corner's shift-mode figures are folded in.
* The view check's flat session counts the port budgets from the register
  that sign-off takes, nearest the mean clock arrival of the top's own
  registers. Flat, the tiles' registers had moved that reference 12.7 ps at
  FF, which was the whole of the shift mode's `scan_in` hold and `scan_out`
  setup misses that the seventh pass had put on the views.

The seventh pass's route had left 3 router markers on M2; the top's route
now runs up to 20 router passes and ends with none (release 1.0). A repair stage that
routed the two marked nets again with every other net held as special
wiring was tried and taken out: the router does not check its new wires
against special wiring for corner spacing, and the sign-off run found two
such errors ([Marker repair](runs/marker_repair.rst)).

## Release 1.0: what the seventh pass changed

* The tile's input hold budget is 60 ps, from flat timing of the sixth pass
  at FF (the earliest distributed bit reached its tile 66.1 ps after that
  tile's mean clock arrival). With 30 ps the tile had put a hold buffer
  behind each of its 96 `in_data` pins, and the worst flat setup path ran
  through one of them; now only the two `scan_in` pins have hold buffers.
* The timing views of both levels carry their input checks as tables on the
  clock and input pins' transitions, timed with the block's 5% derates, and
  their clock-to-output as tables on the clock pin's transition
  (`flow/common/view_tables.tcl`). The stock model sets the derates aside
  and takes ideal edges, which left the tile's inputs up to 42.1 ps
  optimistic in setup against flat timing on the sixth pass. On the seventh
  pass the functional inputs read 1.1 to 1.9 ps pessimistic in setup and
  2.8 to 3.5 ps in hold at SS, TT and FF.
* The top's hold repair counts its sample inputs from 15 ps before its mean
  clock arrival, since flat timing takes the mean over the registers of both
  levels (13.7 ps earlier at FF on the sixth pass).
* The finishing stage moves the crossing registers farthest from their
  tiles' port registers by Vt swaps of clock buffers on their own branch
  (14 swaps, mostly the leaves of the argmin's key registers).
* The hand-off views are committed in [handoff/](handoff/README.rst), built
  by the release build at bbca5b2, and both sign-off configurations hold them
  equal to the build (`[[rebuilt]]`).

The sixth pass had turned the array so that no tile's pins face the die's
edge, given the tiles' clock a placed H-tree and each tile's port registers a
clock branch of their own, kept transition and capacitance margins in every
repair, and removed the cells that drive nothing
([Top, sixth pass](runs/top_pass6.rst)).

## Test command

    .ci/run

It runs `make ci`: the reference model's worked examples, the vectors made
again from the generator and the model and compared with the committed ones,
the testbench with its coverage and mutants under `signoff` (the top's draw and
the tile's own), a four-state
reset simulation in Icarus, the crossing bench in Icarus (resets of either
side in the middle of both clock-domain crossings, 22 runs at clock ratios
from 888.9/8000 to 16000/2000 ps), the tile through synthesis and global placement
with its constraint, supply, floorplan and scan checks (the floorplan check
also run on the placed tile given release 1.0's outline, where it must
fail), and `signoff run --early` on both levels.
It needs the machine's OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus
and the `signoff` command, which is the project's sign-off tool.

`make -k signoff` rebuilds both levels to GDS, runs `signoff` on the tile and
then the top, runs the project's own checks on the routed netlists, and writes
the hand-off views to build/handoff (GDS, LEF, Liberty for SS, TT and FF,
netlists, SPEF and SDC). It takes several hours and is not part of CI. The
top's sign-off run takes SIGNOFF_JOBS_TOP jobs (12; its DRC runs a job per
sampled window), and `make -k signoff-top checks handoff SIGNOFF_TILE_RUN=`
carries on where the tile's run is already in build/signoff. The sign-off
runs of `make signoff` record their figures in runs/signoff.csv; `make -k -j3
release signoff` then runs both levels again with the release bars
(`signoff run --release`), which compare the figures with that record.

## Targets and results of release 1.0

Figures come from the eighth pass at 3bb3ed0 ([Eighth pass: the tile's
views against flat timing](runs/top_pass8.rst)): both levels' sign-off runs
and the project's own checks on the same routed netlists and SPEF, which are
release 1.0's byte for byte ([Release 1.0](runs/release_1_0.rst), built in a
fresh clone with an empty build folder). The release bars' counts are
release 1.0's. Rows that name an earlier run were not redone. All sign-off timing uses extracted
parasitics at SS, TT and FF with 5% derates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS | flat: setup +2.3 ps at SS, +186.9 ps at TT, +266.5 ps at FF; hold +13.0, +5.8 and +1.5 ps (port budgets from sign-off's reference register, e358013); tile: setup +10.9 ps at SS, hold +4.6 ps at FF; top with the tiles' views: setup +0.9 ps at SS, hold +1.5 ps at FF | `scripts/flat_timing.sh`, tile and top sign-off runs |
| Fabric clock | 500 MHz (2.0 ns) | met in the top's sign-off run at every corner; flat fab_clk skew 5.2 ps at SS | top sign-off run, `scripts/flat_timing.sh` |
| Scan shift | 100 MHz, hold met | flat: hold +13.0, +5.8 and +1.5 ps at SS, TT and FF, setup +593.8 ps at SS; the tile's finishing stage +15.4 ps at SS and +4.6 ps at FF | `scripts/flat_timing.sh`, tile finishing stage |
| Throughput | 4 symbols per cycle | 4.0 | bench `+test=workload` |
| Latency | at most 21 cycles, fixed | 20 in every run | bench |
| Size | about 435,000 placed cells | 476,898 without taps and fill (12 x 36,862 routed tile + 34,554 routed top cells), +9.6% | `scripts/slvt_share.tcl` |
| Tile outline | square, 58% at start | 92.88 x 92.88 um, 58.0% at placement, 59.4% routed | `make ci-tile`, `scripts/utilization.tcl` |
| Channels | at most 12 um | 10.8 um | flow/juliet_cpe/floorplan.tcl |
| Top outline | near-square | 416.88 x 343.44 um (1.21 to 1, open) | [Top, second pass to GDS](runs/top_pass2.rst) |
| Layers | tile M1 to M5, top to M7, M8 and M9 for power | tile routed on M2 to M5, top on M2 to M7, 0 router markers at both levels | tile and top sign-off runs |
| Scan chains | at most 2,000 flops | tile 1,453 and 1,454, top 1,543, 1,544 and 481; all 27 flushed through the routed netlists of both levels, every tile copy included | `scripts/scan_flush.sh` |
| SLVT share | at most 28% of cells | 14.2% of the whole block (routed tile 14.2%, routed top 13.9%) | `scripts/slvt_share.tcl` |
| Static IR drop | 3% (top 2.25%, tile 0.75%) | tile 0.188% (1.31 mV); top 1.97% (13.8 mV) | tile and top sign-off runs |
| Skew | 100 ps across the hierarchy, 40 ps at crossings | 68.4, 54.5 and 51.5 ps over all 37,971 core_clk registers of both levels at SS, TT and FF; crossings 36.7, 35.6 and 38.7 ps (the sixth pass: 42.1, 42.1 and 41.8 ps) | `scripts/flat_timing.sh` |
| Power at idle and half load | at most 15% and 60% of full load | idle 7.5%, half load 55.7% of 291.2 mW at full load (TT), on the routed netlists and SPEF of both levels with every cell pin annotated (SS: 10.7% and 56.8% of 243.4 mW) | `scripts/power_ratios.sh` |
| Mutants | 26 of 30, 14 of 20 in control | top: 29 of 30, 20 of 20 (the bench alone 27 and 19, the rest by the gate bench); tile's own draw: 30 of 30, 20 of 20 | `make bench`, `signoff run signoff/cpe_tile.toml --only lock,design,bench,mutants` |
| Coverage | 90% of lines and branches | 100% of 391 lines and 112 branches | `make bench` |
| Control outputs after reset | never unknown (four-state simulation) | known after power-on and a 1-cycle core reset (492 core and 218 fabric edges, 331 output groups), on the RTL and on the routed netlists of both levels | `make reset-x`, `scripts/reset_x_check.sh --netlist` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (28 checks; 29 with the release bars), setup +10.9 ps at SS, hold +4.6 ps at FF; top: SIGNOFF PASS (30 checks; 31 with the release bars), 0 router markers, DRC clean on 294 sampled windows; both recorded in runs/signoff.csv | tile and top sign-off runs, with and without `--release` |

## Own checks

`signoff` times each level alone and does not trace scan chains, so these
scripts of ours cover the rest. Each prints its figures, ends in a PASS or
FAIL line and exits non-zero on a miss or when it cannot run (a missing tool
or file, an unread report, a crash or a time-out). Each was seen to fail on a
bad input ([Own checks seen to fail](runs/own_checks.rst)).

| Script | Checks |
|---|---|
| `scripts/flat_timing.sh CORNER MODE` | setup and hold of the top linked with every tile copy and its SPEF (sta, one corner a session), with the port budgets counted from the register that a session with the tile's views (as sign-off) takes, skew over every register of both levels (100 ps), skew between each crossing's launch and capture registers (40 ps) |
| `scripts/view_vs_flat.sh CORNER MODE` | worst setup and hold slack through every pin of every tile copy, with the tile's Liberty view of the corner and flat (sta, a session each), both sessions counting the port budgets from the register that the view's session (as sign-off) takes; a miss wherever the view's slack is higher than flat |
| `scripts/slvt_share.tcl` | SLVT cells over all cells of the top and every tile copy (28%) |
| `scripts/added_cells.sh BASE LATER` | the top's cells added after synthesis, by the tile pins, ports or band they serve (report only) |
| `scripts/utilization.tcl` | cell area over core area of each level (report only) |
| `scripts/scan_flush.sh` | a pattern through all 2N + 3 chains of the routed netlists (35 for 16 tiles), each chain at most 2,000 flops, the two halves of each level within one flop, and every flop on a chain |
| `scripts/reset_x_check.sh [--netlist]` | four-state simulation in Icarus: no control output unknown after reset, on the RTL (in CI) or the routed netlists |
| `scripts/vectors_check.sh` | every vector file in tests/cases made again by the generator and the model (in CI, `make vectors-check`), byte for byte, with no file missing on either side |
| `scripts/power_ratios.sh` | standard-cell power at idle, half and full load from the testbench's runs `idle`, `half_load` and `workload` on the routed netlists and SPEF, at TT and SS: tables for the tile, the top and the whole block (internal, switching and leakage power, the clock network's share, the ungated port and return registers' share) in build/power/power_report.txt, with the share of cell pins annotated from each run (at least 95%); idle at most 15% and half load at most 60% of full load at TT |

| `scripts/crossing_bench.sh` (`make crossing-bench`, in CI) | `tb/juliet_cpe_crossing_tb.sv` in Icarus: resets of either side during the apply and the phase readout, checking that the configuration copies never mix, that each load takes a request once, at least two edges after it rose and with a settled word, that no request rises before the core has seen the last one low, that PHASE never loads within a core period of the holding register changing, and the PHASE lag and time at 0 against the interface document's bounds; seen to fail on the RTL of 92584eb and 55397bc ([Crossing bench](runs/crossing_bench.rst)) |
| `make port-branch` (`flow/cpe_tile/port_branch_check.tcl`) | the tile's port branch on the finished tile, extracted at SS: the spread of clock arrival over the registers that the branch clocks, at most 10 ps |
| `make lane-equivalence` | release 2.0's lane against release 1.0's, in two steps: SAT of each lane against a reference of its own structure, then exhaustive simulation of the clipped D vectors over all 128^4 rotated inputs (outside CI) |

## Status

Release 1.0 (12 tiles) is signed off at 52f3687: the specification,
interface and design review table, the reference model, the RTL of both
levels at full size, the testbench, mutants and coverage, constraints, scan,
both levels routed with a whole sign-off run each, flat timing at every
corner and mode, the tile's views against flat timing, the hand-off folder
and the own checks, all as [Release 1.0](runs/release_1_0.rst) records.

Release 2.0 (16 tiles), closed so far:

- RTL: `cpe_metric` in place of `cpe_scorer` and `cpe_min16`, NUM_TILES =
  16, 35 scan chains. The bench, the gate bench (69 gates a tile), reset-X,
  coverage, the mutants of both levels and `make vectors-check` at 16 tiles
  run in CI.
- The flow of both levels at 16 tiles: the 75.60 um tile, the four-by-four
  array with the west strip, the core clock from C12, the centred bump
  field, the port branch's balance at global route and its ECO on the
  routed tile, the floorplan check in CI (seen to fail on release 1.0's
  outline), and the typical tile view among the tile views that flat timing
  builds.
- The lane equivalence with release 1.0 in the plan's two steps, each seen
  to fail on a broken lane ([Lane equivalence of release
  2.0](runs/lane_equivalence.rst)).
- The first pass: both levels to GDS, a whole sign-off run each and every
  own check on the same netlists ([Release 2.0, first
  pass](runs/release_2_0_first_pass.rst)).
- The crossings across resets: requests loaded once, one sample of both
  resets, no core reset in the handshakes, the fabric reset notice, and the
  crossing bench in CI ([Crossing bench](runs/crossing_bench.rst)); the
  interface and the specification state the behaviour, the clock range and
  the bounds after a fabric reset.
- The second pass: the tile signed off (SIGNOFF PASS) with its hand-off
  views in handoff/, the top to GDS, a whole sign-off run of each and the
  own checks ([Release 2.0, second pass](runs/release_2_0_second_pass.rst)).
- The closing pass (987ec4d): the top's hold at FF in both modes, its port
  skew and its clock pin slew met by the closing stage, both levels built by
  `make`, a whole sign-off run of each on the final RTL and constraints, the
  own checks on the same netlists, and the views of both levels in handoff/
  from that build ([Release 2.0, closing
  pass](runs/release_2_0_closing_pass.rst)).

Open, each in signoff/pending with its figure:

- Setup at SS on the penalty copy to tile 15: -8.8 ps on 2 endpoints with
  the tiles' views, -7.2 ps flat (closing pass).
- The tile's port branch, 12.4 ps against 10 ps.
- Mutant 17 of the tile's own draw survives (28 of 30 against the bar of 26);
  the generator change that catches it is given in the testbench's notes.

Open, not yet in a pending row:

- The input registers' own clock branch and the delay line's leaf order are
  not built; hold at FF is met with 0.9 ps, on the delay line, after the
  closing stage's 27 hold buffers.
- The clock tree stage's crossing balance moves a late register up a level
  without regard to the distance to the new driver, and the band's stock
  tree can cluster far registers; the closing stage mends what that leaves
  on the routed top (one register in this build), and the clock tree stage
  itself was not changed.
- The top's own views are not compared with flat timing pin by pin, as
  `scripts/view_vs_flat.sh` does for the tile's.
- The lane equivalence check runs outside CI (`make lane-equivalence`,
  about 5 minutes); it was run on the RTL, not on the synthesized netlists.
- An overlap of both resets at the pins that is shorter than the power-on
  rule is outside what the crossings are specified for (interface, Both
  resets).
- The 300 extra seeds of the crossing bench were run by hand, not by make.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| model/ | bit-exact reference model with its worked examples |
| tb/, tests/cases/ | self-checking testbench and its generated vectors |
| tests/scan/, tests/reset_x/, tests/power/ | benches of the own checks on netlists |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | ORFS synthesis settings and our own Tcl stages |
| scripts/ | the own checks |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table and the records of runs that decided something |
