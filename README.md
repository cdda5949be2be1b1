# juliet-cpe

juliet-cpe is the carrier phase estimator of one 4.5 GBd slice of a coherent
optical DSP. Every core cycle it takes four dual-polarization symbols from the
equalizer, scores them against NUM_TILES test phases in parallel, picks the
phase whose decisions fit best over a 16-symbol window, unwraps the quadrant,
and sends the derotated symbols with a 6-bit phase index to the soft demapper.
It is built in ASAP7 for 1.125 GHz at SS (0.63 V, 100 C) as two levels: the
hardened test-phase tile `cpe_tile`, placed NUM_TILES = 12 times, and the top
`juliet_cpe`. The function is specified in [juliet-cpe specification](doc/specification.rst)
and the ports and registers in [juliet-cpe interface](doc/interface.rst).

![Routed top level, sixth pass](runs/juliet_cpe_route_pass6.png)

The tile is signed off at this closure's sixth pass: its whole sign-off run
gave SIGNOFF PASS on the routed tile built from commit efb685b, with the
port budgets moved to the top and the port registers on a clock branch of
their own, and the run's figures are recorded in runs/signoff.csv. The top is
not signed off. Its sixth pass, with the array turned and the tiles' clock
on an H-tree, is routed (0 router markers, no pin over a transition limit)
and meets setup at SS in its own timing with the tiles' views (+0.1 ps),
but flat timing still misses setup at SS by 31.9 ps, hold at FF by 2.7 ps
on two of the top's input paths, and the crossing skew limit with 42.1,
42.1 and 41.8 ps at SS, TT and FF against 40
([Top, sixth pass](runs/top_pass6.rst)). Its whole sign-off run on the
sixth pass gave SIGNOFF PASS (29 checks, recorded in runs/signoff.csv), but
`signoff` times the top with the tiles' Liberty views, which flat timing
shows to be optimistic, so the block is not closed until flat timing
passes. Rows below that name the fifth pass are not yet redone.

## Closure: what the sixth pass changed

* Synthesis leaves no inverter that drives nothing (36,539 cells in the
  tile), and the floorplan and finishing stages of both levels stop on any
  cell whose output drives nothing (`make dead-cells-case`, in `make ci`,
  shows the check failing on tests/cases/dead_cell.v).
* The tile keeps 420 ps at its inputs (440 ps for `in_valid`) and 330 ps at
  its outputs for the top, and its repair keeps transition and capacitance
  margins of 20% and 10% at placement, clock tree and global route.
* The tile's 317 port registers and the `out_wsum` registers' clock gate sit
  on a branch of their own, a binary tree with sized leaves and a delay
  chain, within 9.2 ps at SS on the clock tree stage's estimate (291.7 to
  300.9 ps, against the core registers' mean of 295.7 ps). On the routed
  tile they spread 19.9 ps (188.1 to 208.0 ps from the clock pin, the
  `out_wsum` registers the earliest), against 35 ps on the stock tree, so
  the branch's 10 ps budget is not met after routing.
* Row 0 of the array is mirrored and rows 1 and 2 are not, so that no tile's
  pins face the die's edge, and the band is planned at 22%.
* The top's clock to the tiles is a placed H-tree of BUFx12, with the
  band's root fed from C01's node; the tiles' clock pins lie within 2.8 ps
  at SS on the estimate. The top's repair keeps the same margins as the
  tile's, and global route's setup repair a margin of 20 ps for the tiles'
  views, which read distribution paths up to 15 ps better than flat timing
  on a trial.
* Global route writes its netlist and estimated parasitics, and
  `make flat-estimate` times them flat with the routed tile, so that a pass
  is judged before its detailed route. `make clock-image` draws the core
  clock's distribution ([picture](runs/juliet_cpe_clock_pass6.png)).
* The tile's Liberty views are compared with flat timing pin by pin
  (`scripts/view_vs_flat.sh`, `make view-vs-flat`). On the routed sixth pass
  at SS the functional inputs are up to 42.1 ps optimistic in setup and
  16.8 ps in hold, which is the gap between the top's own timing and flat
  timing ([Top, sixth pass](runs/top_pass6.rst)); a trial on estimated
  parasitics had shown the same
  ([Tile views against flat timing, trial](runs/view_vs_flat_trial.rst)).
* The power check gives tables of the tile, the top and the block at TT and
  SS, with the clock network's share and that of the ungated port and
  return registers; it has run only on synthesized netlists so far.

* The testbench checks each stage's gated clock edges against the valid
  pattern in a gate bench of its own, which catches mutants 8 and 25, and it
  checks the load edge of every apply in traffic against the crossing and
  PHASE against the readout's lag (*Testbench*, sections Clock gates and
  Applies in traffic).

Still open from the closure: flat setup at SS (-31.9 ps, through a hold
buffer behind a tile's input pin) and the tile's input hold budget derived
from flat timing at FF, the crossing skew (42.1 ps) and the routed tile's
port-register spread (19.9 ps), flat hold at FF on two of the top's input
paths (-2.7 ps), the views' optimism against flat timing (up to 42.1 ps in
setup at SS), and a clean-checkout rebuild of the sixth pass ([Closure burn-down](runs/burn_down.rst)).

## Test command

    .ci/run

It runs `make ci`: the reference model's worked examples, the testbench with
its coverage and mutants under `signoff`, a four-state reset simulation in
Icarus, the tile through synthesis and global placement with its constraint,
supply, floorplan and scan checks, and `signoff run --early` on both levels.
It needs the machine's OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus
and the `signoff` command, which is the project's sign-off tool.

`make -k signoff` rebuilds both levels to GDS, runs `signoff` on the tile and
then the top, runs the project's own checks on the routed netlists, and writes
the hand-off views to build/handoff (GDS, LEF, Liberty for SS, TT and FF,
netlists, SPEF and SDC). It takes several hours and is not part of CI. The
top's sign-off run takes SIGNOFF_JOBS_TOP jobs (12; its DRC runs a job per
sampled window), and `make -k signoff-top checks handoff SIGNOFF_TILE_RUN=`
carries on where the tile's run is already in build/signoff.

## Targets and results

Figures come from the runs named. The tile's are from its sign-off run on
the routed tile of the sixth pass, built from commit efb685b
([Top, sixth pass](runs/top_pass6.rst)), except where a row names the third
sign-off run of the tile built by commit 1ca0101 ([Tile routing](runs/tile_route.rst)).
The top's and the whole block's are from the top's fifth pass, built by `make -k signoff` in a fresh clone
from the placement on (commits bfe176e to 878d6f0, stages as the stamps
record them), its sign-off run and the same make's own checks
([Top, fifth pass: crossing registers balanced to the tiles' window](runs/top_pass5.rst),
[Rebuild from a clean checkout](runs/clean_build.rst)); the fourth pass's
figures are in [Top, fourth pass: repair on the detailed route](runs/top_pass4.rst).
All sign-off timing uses extracted parasitics at SS, TT and FF with 5% derates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS | tile (sixth pass): setup +12.9 ps at SS, hold +5.3 ps at FF; top (fifth pass): setup +0.8 ps at SS, hold +6.5 ps at FF; flat (fifth pass): setup -33.8 ps at SS, hold +4.9 ps at FF; top (sixth pass, finishing stage): setup +0.1 ps at SS, hold +4.6 ps at FF; flat (sixth pass): setup -31.9 ps at SS (open), hold -2.7 ps at FF (open) | tile and top sign-off runs, `scripts/flat_timing.sh` |
| Fabric clock | 500 MHz (2.0 ns) | met in the top's sign-off run at every corner; flat fab_clk skew 5.2 ps at SS (the third pass read setup +559.6 ps and hold +26.6 ps at SS flat) | top sign-off run, `scripts/flat_timing.sh` |
| Scan shift | 100 MHz, hold met | tile (sixth pass): hold +16.1, +9.6 and +5.3 ps at SS, TT and FF; top: +8.8, +7.9 and +6.5 ps; flat: +8.8, +7.8 and +4.9 ps | tile and top sign-off runs, `scripts/flat_timing.sh` |
| Throughput | 4 symbols per cycle | 4.0 | bench `+test=workload` |
| Latency | at most 21 cycles, fixed | 20 in every run | bench |
| Size | about 435,000 placed cells | 470,154 without taps and fill (12 x 36,249 routed tile + 35,166 routed top cells), +8.1% | `scripts/slvt_share.tcl` |
| Tile outline | square, 58% at start | 92.88 x 92.88 um, 58.0% at placement, 59.5% routed (sixth pass) | `make ci-tile`, tile sign-off run |
| Channels | at most 12 um | 10.8 um | flow/juliet_cpe/floorplan.tcl |
| Top outline | near-square | 416.88 x 343.44 um (1.21 to 1, open) | [Top, second pass to GDS](runs/top_pass2.rst) |
| Layers | tile M1 to M5, top to M7, M8 and M9 for power | tile routed on M2 to M5 (0 router markers, 0 DRC); top on M2 to M7, 0 router markers after the route stage's five passes, 0 DRC markers in 294 sampled windows | tile and top sign-off runs |
| Scan chains | at most 2,000 flops | tile 1,453 and 1,454, top 1,543, 1,544 and 481; all 27 flushed through the routed netlists of both levels, every tile copy included | `scripts/scan_flush.sh` |
| SLVT share | at most 28% of cells | 21.0% of the whole block (routed tile 21.4%, routed top 16.1%) | `scripts/slvt_share.tcl` |
| Static IR drop | 3% (top 2.25%, tile 0.75%) | tile 0.165% (tile of 1ca0101); top 1.98% (sixth pass sign-off run; fifth pass VDD 1.83%, VSS 1.97%) | tile and top sign-off runs |
| Skew | 100 ps across the hierarchy, 40 ps at crossings | 86.9 ps over all 37,971 core_clk registers of both levels at SS, 78.9 ps at TT, 77.6 ps at FF; crossings 42.6, 46.9 and 50.8 ps (open; fourth pass 70.6, 58.0 and 55.1). Sixth pass, routed: 79.4, 60.3 and 50.9 ps, crossings 42.1, 42.1 and 41.8 ps (open; its global route's estimate read 26.8 ps at SS) | `scripts/flat_timing.sh`, `make flat-estimate` |
| Power at idle and half load | at most 15% and 60% of full load | idle 7.5%, half load 55.7% of 291.6 mW at full load (TT), on the routed netlists and SPEF of both levels (sixth pass; SS: 10.7% and 56.8% of 243.7 mW) | `scripts/power_ratios.sh` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (the bench alone 27 and 19, the rest by the gate bench) | `make bench` |
| Coverage | 90% of lines and branches | 100% of 391 lines and 112 branches | `make bench` |
| Control outputs after reset | never unknown (four-state simulation) | known after power-on and a 1-cycle core reset (492 core and 218 fabric edges, 331 output groups), on the RTL and on the routed netlists of both levels | `make reset-x`, `scripts/reset_x_check.sh --netlist` |
| Sign-off | SIGNOFF PASS at both levels | tile (sixth pass): SIGNOFF PASS, 28 checks; top (sixth pass): SIGNOFF PASS, 29 checks (slack by the tiles' views: setup +0.06 ps at SS, hold +4.6 ps at FF; IR 1.98%; DRC in 294 sampled windows); both recorded in runs/signoff.csv. Flat timing of the same build misses (above) | tile and top sign-off runs |

## Own checks

`signoff` times each level alone and does not trace scan chains, so these
scripts of ours cover the rest. Each prints its figures, ends in a PASS or
FAIL line and exits non-zero on a miss or when it cannot run (a missing tool
or file, an unread report, a crash or a time-out). Each was seen to fail on a
bad input ([Own checks seen to fail](runs/own_checks.rst)).

| Script | Checks |
|---|---|
| `scripts/flat_timing.sh CORNER MODE` | setup and hold of the top linked with every tile copy and its SPEF (sta, one corner a session), skew over every register of both levels (100 ps), skew between each crossing's launch and capture registers (40 ps) |
| `scripts/view_vs_flat.sh CORNER MODE` | worst setup and hold slack through every pin of every tile copy, with the tile's Liberty view of the corner and flat (sta, a session each); a miss wherever the view's slack is higher than flat |
| `scripts/slvt_share.tcl` | SLVT cells over all cells of the top and every tile copy (28%) |
| `scripts/utilization.tcl` | cell area over core area of each level (report only) |
| `scripts/scan_flush.sh` | a pattern through all 27 chains of the routed netlists, each chain's length, and every flop on a chain |
| `scripts/reset_x_check.sh [--netlist]` | four-state simulation in Icarus: no control output unknown after reset, on the RTL (in CI) or the routed netlists |
| `scripts/power_ratios.sh` | standard-cell power at idle, half and full load from the testbench's runs `idle`, `half_load` and `workload` on the routed netlists and SPEF, at TT and SS: tables for the tile, the top and the whole block (internal, switching and leakage power, the clock network's share, the ungated port and return registers' share) in build/power/power_report.txt, with the share of cell pins annotated from each run (at least 95%); idle at most 15% and half load at most 60% of full load at TT |

## Status

Closed: the specification, interface and design review table
([juliet-cpe design review](doc/design_review.rst)), the reference model, the
RTL of both levels at full size, the testbench with all 12 runs passing against
the model, mutants and coverage in CI, constraints for both modes and levels,
scan chains at both levels, both levels routed to GDS with a whole sign-off
run each, the tile's sign-off (SIGNOFF PASS on the sixth pass's tile; the
tile of commit 1ca0101 was also reproduced from a clean checkout), the
top's routing, LVS, DRC, IR drop, slack at every mode and corner, crossings
and level checks on the fifth pass, and the project's own checks on the routed
netlists. The RTL is
frozen at commit 2deeff5; a later change to rtl/ needs a reason from a report,
a review or a failing test.

A clean-checkout build was shown for the fifth pass: in a fresh clone with an
empty build folder, `make -k signoff` rebuilt the tile of commit 1ca0101 byte
for byte and signed it off (twice, SIGNOFF PASS), and built the top's fifth
pass from its placement to GDS, its sign-off run, the own checks and the
hand-off views ([Rebuild from a clean checkout](runs/clean_build.rst)). The
sixth pass has not been rebuilt from a clean checkout.

Open, each in signoff/pending with its figure and cause:

- Flat timing across the hierarchy: on the routed sixth pass, setup
  -31.9 ps at SS, hold -2.7 ps at FF on two of the top's input paths, and
  crossing skew 42.1, 42.1 and 41.8 ps at SS, TT and FF (the fifth pass:
  -33.8 ps, and 42.6, 46.9 and 50.8 ps) ([juliet-cpe design review](doc/design_review.rst),
  R12 and R16).
- The tile's views against flat timing: up to 42.1 ps optimistic in setup at
  SS on the routed sixth pass.
- The top's outline (1.21 to 1).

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
