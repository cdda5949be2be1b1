Runs
====

Each row is one run of the flow that decided something. Timing is at SS with
the func constraints (888.9 ps, 27 ps uncertainty, 5% derates), ideal clocks
and placement-estimated parasitics until the clock tree exists. Hold, overflow
and DRC columns stay empty until a run reaches the clock tree, global routing
and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-place-1
     - cpe_tile
     - before 2deeff5
     - global placement
     - -5.5
     - -53.7
     -
     -
     -
     - 4,938
     - *Tile placement*
   * - tile-place-2
     - cpe_tile
     - 2deeff5
     - global placement
     - +24.2
     - 0
     -
     -
     -
     - 4,686
     - *Tile placement*
   * - top-place-1
     - juliet_cpe
     - before fcbd353
     - global placement
     - -416.1
     - -2,519.9
     -
     -
     -
     - 4,066 (top cells)
     - *Top placement*
   * - top-place-2
     - juliet_cpe
     - fcbd353
     - global placement
     - -0.3
     - -0.3
     -
     -
     -
     - 4,044 (top cells)
     - *Top placement*
   * - top-place-3
     - juliet_cpe
     - after e80ac6f
     - global placement
     - -0.0
     - -0.0
     -
     -
     -
     - 4,045 (top cells)
     - *Top placement*, band by data flow
   * - tile-cts-1
     - cpe_tile
     - 96865bc
     - global route (detailed route stopped)
     - +0.6
     - 0
     - +10.2 (SS), +10.0 (FF)
     - 0
     -
     -
     - *Tile clock tree and global route*
   * - tile-route-1
     - cpe_tile
     - f0ec446
     - GDS and whole sign-off run
     - +11.4 (extracted)
     - 0
     - +7.3 (func FF), -6.5 (shift FF)
     - 0
     - 0 router markers, 0 DRC
     - 4,815
     - *Tile routing, hold repair of the shift paths and finishing*
   * - tile-eco-1
     - cpe_tile
     - 1ca0101
     - Vt swaps on the routed tile, GDS and whole sign-off run (SIGNOFF PASS)
     - +11.4 (extracted)
     - 0
     - +3.2 (func and shift FF)
     - 0
     - 0 router markers, 0 DRC
     - 4,815
     - *Tile routing, hold repair of the shift paths and finishing*
   * - top-cts-1
     - juliet_cpe
     - f0ec446
     - clock trees (trials on views of the tile's clock tree)
     - +0.2 (estimated)
     - 0
     - +24.3 (SS), +10.0 (FF)
     -
     -
     -
     - *Top clock trees*
   * - top-grt-1
     - juliet_cpe
     - f0ec446
     - global route, against the routed tile's views
     - -203.0 (SS, after repair)
     - -848.7
     - +27.9 (SS), +9.0 (FF)
     - 0
     -
     - 4,317 (top cells)
     - *Top routing*
   * - top-place-4
     - juliet_cpe
     - 185a951
     - global placement, 32.4 um band, tile pins limited to 160 ps
     - -34.9
     - -481.2
     -
     -
     -
     - 4,642 (top cells)
     - *Top, second pass to GDS*
   * - top-cts-2
     - juliet_cpe
     - 185a951
     - clock trees, tile pins equalized
     - -16.7 (estimated)
     - -17.5
     - +12.7 (SS), +9.9 (FF)
     -
     -
     - 4,885 (top cells)
     - *Top, second pass to GDS*
   * - top-grt-2
     - juliet_cpe
     - 185a951
     - global route
     - -62.2 (SS, after repair)
     - -188.0
     - +20.5 (SS), +9.6 (FF)
     - 0
     -
     -
     - *Top, second pass to GDS*
   * - top-route-1
     - juliet_cpe
     - 185a951
     - GDS and whole sign-off run
     - -118.9 (extracted)
     - -1,497 (SS, 53 endpoints)
     - -49.8 (shift SS), func met
     - 0
     - 1,300 router markers, 45 DRC markers in 294 of 1,470 windows
     - 4,926 (top cells)
     - *Top, second pass to GDS*
   * - top-place-5
     - juliet_cpe
     - e056ad0
     - global placement, band zones at 35%, density 0.5, grid halo 0.81 um
     - -50.5
     -
     -
     -
     -
     -
     - *Top, third pass to GDS*
   * - top-cts-3
     - juliet_cpe
     - e056ad0
     - clock trees, shift hold budgets at the scan inputs, clock gates timed
     - -1.3 (estimated)
     - -1.4
     - +23.8 (SS), +10.0 (FF)
     -
     -
     -
     - *Top, third pass to GDS*
   * - top-grt-3
     - juliet_cpe
     - e056ad0
     - global route, resistance-aware, long nets cut to 70 um
     - -0.2 (SS, after repair)
     - -0.4
     - +22.3 (SS), +10.0 (FF)
     - 0
     -
     -
     - *Top, third pass to GDS*
   * - top-route-2
     - juliet_cpe
     - 9e5fb4e, bc50cc5
     - GDS, Vt swaps on the extracted top, sign-off runs of every check
     - +0.1 (extracted)
     - 0
     - +1.3 (FF, both modes)
     - 0
     - 666 router markers (569 by sign-off), 59 shorts
     - 5,196 (top cells)
     - *Top, third pass to GDS*
   * - top-fix-1
     - juliet_cpe
     - 13b6182
     - repair on the third pass's route; stopped in the router's pass 2 (DRT-1231)
     - -51.6 (extracted, before repair)
     - -1,220.6
     - +16.2 (SS), -0.1 (FF)
     -
     - 1,054 router markers after pass 1
     -
     - *Top, fourth pass: repair on the detailed route*
   * - top-route-3
     - juliet_cpe
     - a26bcf3
     - repair on the third pass's route, every net routed again (passes 0 to 4), GDS, Vt swaps
     - -47.6 (extracted, after swaps)
     - -65.4
     - +0.4 (FF)
     - 0
     - 0 router markers, 0 DRC markers by sign-off
     - 5,204 (top cells)
     - *Top, fourth pass: repair on the detailed route*
   * - top-cts-4
     - juliet_cpe
     - d2cfb2a
     - clock tree with crossing balance (centred targets, M5 estimate, table with driving cell), global route
     - -59.5 (global route, after repair)
     - -854.0
     - +9.2 (FF)
     - 0
     -
     -
     - *Top, fifth pass: crossing registers balanced to the tiles' window*
   * - top-cts-5
     - juliet_cpe
     - 8d6b72d
     - clock tree with tiles read as M6, global route; stopped in the router's pass 0
     - -8.3 (global route, after repair)
     - -14.6
     - +10.0 (FF)
     - 0
     -
     -
     - *Top, fifth pass: crossing registers balanced to the tiles' window*
   * - top-route-4
     - juliet_cpe
     - bfe176e to 878d6f0
     - clean-checkout make: clock tree to GDS, clock trims and Vt swaps, sign-off run of every check
     - +0.8 (extracted, after swaps); flat -33.8
     - 0; flat -814.0
     - +6.5 (FF); flat +4.9
     - 0
     - 0 router markers
     - 5,246 (top cells)
     - *Top, fifth pass: crossing registers balanced to the tiles' window*
   * - tile-route-6
     - cpe_tile
     - efb685b
     - port branch in the clock tree, shift hold budget at global route, route, ECO, sign-off run of every check
     - +12.9 (sign-off)
     - 0
     - +5.3 (FF)
     - 0
     - 0 (sign-off)
     - 4,896
     - *Top, sixth pass: array turned and the tiles' clock as an H-tree*
   * - top-grt-6
     - juliet_cpe
     - b578166 to 047fb63
     - array turned, H-tree, global route with a 20 ps setup margin; flat estimate with the routed tile
     - +16.8 (global route, after repair); flat estimate -2.1
     - 0; flat estimate -2.8
     - +9.4 (FF)
     - 0
     -
     -
     - *Top, sixth pass: array turned and the tiles' clock as an H-tree*
   * - tile-route-7
     - cpe_tile
     - 2363b81
     - fresh clone: input hold budget 60 ps, synthesis to GDS, sign-off run of every check
     - +10.9 (sign-off)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (sign-off)
     - 4,889
     - *Seventh pass: honest views, the tile's hold budget from flat timing, crossing trims*
   * - top-grt-7
     - juliet_cpe
     - 90d55e8
     - fresh clone: derated views on the pins' edge rates, global route; flat estimate with the routed tile
     - +20.2 (global route, after repair); flat estimate +13.7
     - 0; flat estimate 0
     - +9.9 (FF)
     - 0
     -
     -
     - *Seventh pass: honest views, the tile's hold budget from flat timing, crossing trims*
   * - top-route-7
     - juliet_cpe
     - f24b6ab to 3ee2bfc
     - route, clock and crossing trims, Vt swaps, views, sign-off run of every check, own checks
     - +0.9 (extracted, after swaps); flat +2.3
     - 0; flat 0
     - +1.5 (FF); flat +1.5
     - 0
     - 3 router markers (open)
     - 5,092 (top cells)
     - *Seventh pass: honest views, the tile's hold budget from flat timing, crossing trims*
   * - top-patch-7
     - juliet_cpe
     - af6e40e
     - the seventh pass's route with the two marked nets routed again, every other net held as special wiring; finishing, sign-off run of every check
     - +0.9 (extracted, after swaps)
     - 0
     - +1.5 (FF)
     - 0
     - 0 router markers; sign-off: 2 corner-spacing errors (routing and DRC), taken out
     - 5,092 (top cells)
     - *Marker repair on the seventh pass's route: tried and taken out*
   * - release-1.0
     - both
     - bbca5b2, 52f3687
     - fresh clone, empty build folder: both levels to GDS, route up to 20 passes, sign-off runs, own checks, release runs
     - top +0.9 (extracted, after swaps); flat +2.3
     - 0; flat 0
     - +1.5 (FF); flat +1.5
     - 0
     - 0 router markers at both levels
     - tile 4,889; top 5,092 (top cells)
     - *Release 1.0*
   * - top-pass-8
     - both
     - 3bb3ed0
     - release 1.0's build with the tile's views written again (earliest clock-to-output arcs, shift and latency-free scan figures), the top rebuilt from placement, hand-off views, sign-off runs of every check, own checks
     - top +0.9 (extracted, after swaps); flat +2.3
     - 0; flat 0
     - +1.5 (FF); flat +1.5
     - 0
     - 0 router markers at both levels
     - tile 4,889; top 5,092 (top cells)
     - *Eighth pass: the tile's views against flat timing*
   * - synth-modules-1
     - both
     - 6ae2fd8 (release 1.0's RTL)
     - synthesis only, every module kept, and flat for comparison
     -
     -
     -
     -
     -
     - tile 4,561; top 2,943 (top cells), flat synthesis
     - *Cells and flops by module at synthesis*
   * - lane-draft-1
     - cpe_tile
     - cc92d8c with runs/lane_draft.patch
     - synthesis only, every module kept, and flat
     -
     -
     -
     -
     -
     - 2,768 (flat synthesis)
     - *Release 2.0 lane draft*
   * - top-added-1
     - juliet_cpe
     - cc92d8c (release 1.0's netlists)
     - census of the placement and final databases
     -
     -
     -
     -
     -
     -
     - *Release 1.0 top, cells after synthesis*
   * - flat-reference-1
     - both, flat
     - e358013 on release 1.0's netlists
     - flat timing, six corners and modes
     - +2.3 (SS func)
     - 0
     - +1.5 (FF)
     -
     -
     -
     - *Flat timing from sign-off's reference register*
   * - tile-place-3
     - cpe_tile
     - 0ad33dc
     - synthesis of both levels, tile floorplan at 75.60 um, global placement
     - -2.1
     - -5.8
     -
     -
     -
     - 2,988
     - *Release 2.0 trial synthesis*
   * - synth-modules-2
     - both
     - 3e3a6a8 (release 2.0's RTL), again at d5bceed
     - synthesis only, every module kept, and flat for comparison
     -
     -
     -
     -
     -
     - tile 2,801; top 3,185 (top cells), flat synthesis
     - *Release 2.0 trial synthesis*
   * - tile-2.0-pass-1
     - cpe_tile
     - c9ba506
     - GDS and a whole sign-off run
     - +8.9
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 3,082
     - *Release 2.0, first pass*
   * - top-2.0-place-1
     - juliet_cpe
     - 9e5cc02
     - global placement, west strip open
     - -320.1
     - -62,274
     -
     -
     -
     - 96,813
     - *Release 2.0, first pass*
   * - top-2.0-pass-1
     - juliet_cpe
     - 9bb4c0e
     - GDS and a whole sign-off run
     - -26.0
     - -37.1
     - +2.7 (FF)
     - 0
     - 0
     - 97,721
     - *Release 2.0, first pass*
   * - lane-equivalence-1
     - cpe_tile, one lane
     - d4b0922 (release 2.0's lane of 1bb5e34, release 1.0's of 52f3687)
     - lane equivalence, SAT and 128^4 vectors
     -
     -
     -
     -
     -
     -
     - *Lane equivalence of release 2.0*
   * - crossing-bench-1
     - juliet_cpe, both crossings
     - 4025b29 (and the RTL of 92584eb and 55397bc)
     - 22 Icarus runs of resets in both crossings, 300 extra seeds
     -
     -
     -
     -
     -
     -
     - *Crossing bench*
   * - tile-2.0-pass-2
     - cpe_tile
     - 55397bc
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +8.9
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 3,082
     - *Release 2.0, second pass*
   * - top-2.0-pass-2
     - juliet_cpe
     - 4025b29, ECO stage of d69cd21
     - GDS and a whole sign-off run
     - -9.0
     - -50.3
     - -2.1 (FF)
     - 0
     - 0
     - 5,812 (own cells)
     - *Release 2.0, second pass*
   * - tile-2.0-closing
     - cpe_tile
     - 987ec4d (built again by make)
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +8.9
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 3,082
     - *Release 2.0, closing pass*
   * - top-2.0-closing
     - juliet_cpe
     - 987ec4d (closing stage on the second pass's route)
     - GDS and a whole sign-off run
     - -8.8
     - -16.2
     - +0.9 (FF)
     - 0
     - 0
     - 5,814 (own cells)
     - *Release 2.0, closing pass*
