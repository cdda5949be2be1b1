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

![Routed top level](runs/juliet_cpe_route_pass4.png)

The tile is signed off: its third whole sign-off run gave SIGNOFF PASS on the
routed tile built by commit 1ca0101, and a rebuild from a clean checkout
reproduced that tile byte for byte and signed it off again. The top is not
signed off. Its fourth pass, a repair stage on the third pass's detailed
route, routes clean (0 router markers; sign-off's routing, LVS and DRC checks
find no violation and no short) and passes IR drop, crossings, levels and every
other check run so far, and misses setup at SS by 47.6 ps on two paths into
tile 11 and the transition limit at two tile pins by 1.8 and 0.6 ps, with
the causes listed below and in signoff/pending.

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
netlists, SPEF and SDC). It takes several hours and is not part of CI.

## Targets and results

Figures come from the runs named. The tile's are from its third whole sign-off
run on the routed tile built by commit 1ca0101 ([Tile routing](runs/tile_route.rst)),
the top's from the fourth pass's sign-off runs and own checks, on the top
built from the third pass's route by the repair stage of commit a26bcf3 and
the finishing stage ([Top, fourth pass: repair on the detailed route](runs/top_pass4.rst)),
with the signed-off tile's views; the third pass's figures are in
[Top, third pass to GDS](runs/top_pass3.rst). All sign-off timing uses extracted
parasitics at SS, TT and FF with 5% derates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.9 ps) at SS | tile: setup +11.4 ps at SS, hold +3.2 ps at FF; top: setup -47.6 ps at SS (open), hold +0.4 ps at FF; flat: setup -83.8 ps at SS (open) | tile and top sign-off runs, `scripts/flat_timing.sh` |
| Fabric clock | 500 MHz (2.0 ns) | setup +559.6 ps and hold +26.6 ps at SS, flat (third pass) | `scripts/flat_timing.sh` |
| Scan shift | 100 MHz, hold met | tile: hold +17.0, +11.8 and +3.2 ps at SS, TT and FF; top: +16.1, +6.7 and +0.4 ps; flat: +16.1, +6.7 and +0.4 ps | tile and top sign-off runs, `scripts/flat_timing.sh` |
| Throughput | 4 symbols per cycle | 4.0 | bench `+test=workload` |
| Latency | at most 21 cycles, fixed | 20 in every run | bench |
| Size | about 435,000 placed cells | 469,887 without taps and fill (12 x 36,249 routed tile + 34,899 routed top cells), +8.0% | `scripts/slvt_share.tcl` |
| Tile outline | square, 58% at start | 92.88 x 92.88 um, 58.0% at placement, 59.8% routed | `make ci-tile`, tile sign-off run |
| Channels | at most 12 um | 10.8 um | flow/juliet_cpe/floorplan.tcl |
| Top outline | near-square | 416.88 x 343.44 um (1.21 to 1, open) | [Top, second pass to GDS](runs/top_pass2.rst) |
| Layers | tile M1 to M5, top to M7, M8 and M9 for power | tile routed on M2 to M5 (0 router markers, 0 DRC); top on M2 to M7, 0 router markers after the repair stage's five passes | tile and top sign-off runs |
| Scan chains | at most 2,000 flops | tile 1,453 and 1,454, top 1,543, 1,544 and 481; all 27 flushed through the routed netlists of both levels, every tile copy included | `scripts/scan_flush.sh` |
| SLVT share | at most 28% of cells | 21.2% of the whole block (routed tile 21.4%, routed top 17.7%) | `scripts/slvt_share.tcl` |
| Static IR drop | 3% (top 2.25%, tile 0.75%) | tile 0.165%; top VDD 1.83%, VSS 1.97% (fourth pass, as in the third) | tile and top sign-off runs |
| Skew | 100 ps across the hierarchy, 40 ps at crossings | 85.4 ps over all 37,971 core_clk registers of both levels at SS, 70.9 ps at TT, 66.5 ps at FF; crossings 70.6, 58.0 and 55.1 ps (open) | `scripts/flat_timing.sh` |
| Power at idle and half load | at most 15% and 60% of full load | idle 8.1%, half load 56.0% of 294.4 mW at full load (TT), on the routed netlists and SPEF of both levels (fourth pass; the third pass gave the same figures) | `scripts/power_ratios.sh` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make bench` |
| Coverage | 90% of lines and branches | 100% of 391 lines and 112 branches | `make bench` |
| Control outputs after reset | never unknown (four-state simulation) | known after power-on and a 1-cycle core reset (492 core and 218 fabric edges, 331 output groups), on the RTL and on the routed netlists of both levels | `make reset-x`, `scripts/reset_x_check.sh --netlist` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, recorded in runs/signoff.csv; top (fourth pass): open on slack (setup -47.6 ps at SS) and electrical (2 tile pins, up to 161.8 ps); routing, LVS and DRC (294 sampled windows) find no violation and no short; every other check passes, and its figures are in runs/signoff.csv | tile and top sign-off runs |

## Own checks

`signoff` times each level alone and does not trace scan chains, so these
scripts of ours cover the rest. Each prints its figures, ends in a PASS or
FAIL line and exits non-zero on a miss or when it cannot run (a missing tool
or file, an unread report, a crash or a time-out). Each was seen to fail on a
bad input ([Own checks seen to fail](runs/own_checks.rst)).

| Script | Checks |
|---|---|
| `scripts/flat_timing.sh CORNER MODE` | setup and hold of the top linked with every tile copy and its SPEF (sta, one corner a session), skew over every register of both levels (100 ps), skew between each crossing's launch and capture registers (40 ps) |
| `scripts/slvt_share.tcl` | SLVT cells over all cells of the top and every tile copy (28%) |
| `scripts/utilization.tcl` | cell area over core area of each level (report only) |
| `scripts/scan_flush.sh` | a pattern through all 27 chains of the routed netlists, each chain's length, and every flop on a chain |
| `scripts/reset_x_check.sh [--netlist]` | four-state simulation in Icarus: no control output unknown after reset, on the RTL (in CI) or the routed netlists |
| `scripts/power_ratios.sh` | standard-cell power at idle, half and full load from the testbench's activity on the routed netlists (idle at most 15%, half load at most 60% of full load) |

## Status

Closed: the specification, interface and design review table
([juliet-cpe design review](doc/design_review.rst)), the reference model, the
RTL of both levels at full size, the testbench with all 12 runs passing against
the model, mutants and coverage in CI, constraints for both modes and levels,
scan chains at both levels, both levels routed to GDS with a whole sign-off
run each, the tile's sign-off (SIGNOFF PASS, reproduced from a clean
checkout), the top's routing, LVS, IR drop, crossings and level checks, and
the project's own checks on the routed netlists. The RTL is
frozen at commit 2deeff5; a later change to rtl/ needs a reason from a report,
a review or a failing test.

Open, each in signoff/pending with its figure and cause:

- The top's setup at SS: -47.6 ps on two paths from port lane 0 to tile 11
  (-83.8 ps flat). The lane's clock gate sits on a leaf of the band's tree
  about 60 ps after lane 3's, and the repair stage's smallest buffers on the
  last net add 118 ps. Vt swaps alone do not close it.
- Two tile pins over their 160 ps transition limit at SS, by 1.8 and 0.6 ps.
- Flat timing across the hierarchy: crossing skew 70.6 ps at SS (at most
  40). Each tile's port registers are 35 ps apart inside the tile, the
  tiles' clock pins 27.5 ps, and the band's clock gates for the port lanes
  64 ps, so the 138 registers that feed all twelve tiles have a window of 17
  ps. The band's tree needs its crossing groups balanced to the tiles'
  window ([juliet-cpe design review](doc/design_review.rst), R12).
- The top's outline (1.21 to 1).
- A whole clean-checkout run of `make -k signoff` and `make handoff`. One
  run on a fresh clone of commit 9160a83 rebuilt the tile byte for byte and
  signed it off (SIGNOFF PASS), and rebuilt the top through global route,
  before it was stopped ahead of the top's detailed route
  ([Rebuild from a clean checkout](runs/clean_build.rst)). The top's route,
  its sign-off run, the own checks and the hand-off have not yet run from a
  clean checkout; at the stage logs' times the whole run takes longer than
  one working session, and the content stamps let the same command carry on
  in the same folder. The hand-off views of the third pass were written by
  hand from the committed scripts into build/handoff.

About 174 inverters in each tile drive nothing (Yosys keeps a kept register
wire behind the QN of the flop, and the logic reads QN), 2,088 cells in the
block; the next synthesis or floorplan stage should remove them.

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
