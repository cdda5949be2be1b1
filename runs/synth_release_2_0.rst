Release 2.0 trial synthesis
===========================

Release 2.0's RTL replaces each lane's ``cpe_scorer`` and ``cpe_min16`` with
``cpe_metric`` and sets NUM_TILES = 16. We synthesized both levels with the
flow's settings, flat and with every module kept, and took the tile on to
global placement, to check the plan's estimates.

How it was run
--------------

Two runs give the figures below:

* tile-place-3 is the flow's build of commit 0ad33dc: synthesis of both
  levels, then the tile's floorplan, scan and global placement. The figures
  are from the tile's ``1_synth_cells.log``, ``2_floorplan.log`` and
  ``4_place.log`` and the top's ``1_synth_cells.log``.
* synth-modules-2 is ``scripts/module_counts.sh cpe_tile`` and
  ``scripts/module_counts.sh juliet_cpe`` at commit 3e3a6a8, one thread each,
  as in *Cells and flops by module at synthesis*.

The synthesis inputs of the two commits are the same. The hashes in
tile-place-3's synthesis stamps (RTL, ``config.mk``, constraints,
``canonicalize.tcl`` and DONT_USE_CELLS) match the files at 3e3a6a8, and
synth-modules-2's flat runs give tile-place-3's counts exactly. Its flat tile
netlist differs from tile-place-3's only in the source paths of the ``src``
attributes.

The script was then run again at commit d5bceed, where ``canonicalize.tcl``
serves the hierarchical run too (set by SYNTH_HIERARCHICAL). Both levels gave
the same counts, and the same canonical RTLIL and netlists byte for byte in
the hierarchical and the flat run. ``make synth-tile`` also gave the same netlist before and after.

The tile
--------

.. list-table:: cpe_tile by module, hierarchical synthesis
   :header-rows: 1

   * - Module
     - Instances
     - Cells, release 1.0 (synth-modules-1)
     - Flops, release 1.0
     - Cells, release 2.0 (synth-modules-2)
     - Flops, release 2.0
   * - cpe_tile's own logic
     - 1
     - 759
     - 366
     - 743
     - 358
   * - cpe_rotator
     - 8
     - 11,384
     - 544
     - 11,384
     - 544
   * - cpe_scorer
     - 4 in release 1.0
     - 20,627
     - 1,376
     -
     -
   * - cpe_min16
     - 4 in release 1.0
     - 5,344
     - 280
     -
     -
   * - cpe_metric
     - 4 in release 2.0
     -
     -
     - 9,932
     - 764
   * - cpe_window
     - 1
     - 1,680
     - 341
     - 1,756
     - 341
   * - cpe_clock_gate
     - 97 and 69
     - 97
     - 0
     - 69
     - 0
   * - Total, hierarchical
     -
     - 39,891
     - 2,907
     - 23,884
     - 2,007

The four metric units take 9,932 cells where release 1.0's scorers and
min16s took 25,971. One unit is 2,483 cells and 191 flops, 2,491 cells with
its 8 clock gates, against the plan's 3,111 a lane. The plan counted its
draft with each operator in a module of its own, which stops optimization at
every operator's edge.

The 196 flops of the metric unit come to 192 in the flat tile. Bit 1 of a
square is always zero, so each of the four held squares loses its flop.
The hierarchical run also has no flop for bit 13 of the first held shell
term, which always equals bit 12 because that term lies between -3,164 and
647. The flat run keeps both, so the hierarchical tile has 4 flops fewer.

The top
-------

.. list-table:: juliet_cpe by module, hierarchical synthesis (tiles not counted)
   :header-rows: 1

   * - Module
     - Cells, release 1.0 (synth-modules-1)
     - Flops, release 1.0
     - Cells, release 2.0 (synth-modules-2)
     - Flops, release 2.0
   * - juliet_cpe's own logic
     - 4
     - 0
     - 4
     - 0
   * - cpe_sample_path
     - 3,508
     - 1,745
     - 3,508
     - 1,745
   * - cpe_argmin
     - 2,206
     - 256
     - 2,732
     - 339
   * - cpe_unwrap
     - 897
     - 64
     - 989
     - 64
   * - cpe_derotator
     - 13,490
     - 540
     - 13,313
     - 540
   * - cpe_regs
     - 1,959
     - 468
     - 2,485
     - 592
   * - cpe_config
     - 1,685
     - 465
     - 2,100
     - 589
   * - cpe_phase_readout
     - 65
     - 14
     - 65
     - 14
   * - cpe_valid_pipeline
     - 65
     - 22
     - 65
     - 22
   * - cpe_sync (6)
     - 24
     - 12
     - 24
     - 12
   * - cpe_clock_gate
     - 133
     - 0
     - 142
     - 0
   * - Total, hierarchical
     - 24,036
     - 3,586
     - 25,427
     - 3,917

The argmin's fourth group is now full, and its gate is kept (5 gates). The
register block and cpe_config each take 124 more flops for the four new
tiles, and four more clock gates each. As in release 1.0, the flat top has
18 flops fewer, because flat synthesis merges ``valid[18:1]`` of
cpe_valid_pipeline with their twins in other modules.

Flat, against the plan
----------------------

Logic with scan counts 0.0729 um2 more for each flop, as the plan does.

.. list-table:: Flat synthesis
   :header-rows: 1

   * - Level and figure
     - Release 1.0 (synth-modules-1)
     - Plan
     - Release 2.0 (tile-place-3)
   * - cpe_tile cells
     - 36,539
     - 21,928
     - 22,108 (+0.8%)
   * - cpe_tile flops
     - 2,907
     - 2,019
     - 2,011
   * - cpe_tile clock gates
     - 97
     - 69
     - 69
   * - cpe_tile area (um2)
     - 4,560.9
     - 2,768.0
     - 2,800.7 (+1.2%)
   * - cpe_tile logic with scan (um2)
     - 4,772.8
     - 2,915.2
     - 2,947.3
   * - juliet_cpe cells
     - 22,913
     - about 24,300
     - 24,698 (+1.6%)
   * - juliet_cpe flops
     - 3,568
     - about 3,890
     - 3,899
   * - juliet_cpe clock gates
     - 133
     -
     - 142
   * - juliet_cpe area (um2)
     - 2,943.1
     - 3,120
     - 3,185.2 (+2.1%)
   * - juliet_cpe logic with scan (um2)
     - 3,203.2
     - 3,400
     - 3,469.4 (+2.0%)

The plan's tile figures are those of its draft of the lane, whose 8 more flops
were unused copies of valid that the draft kept. From the flow::

   cpe_tile synthesis: 22108 cells, 2011 flops, 69 clock gates, 2800.7 um2 of cells
     Vt: LVT 2824, RVT 14750, SLVT 4534 (20.5% SLVT)
   juliet_cpe synthesis: 24698 cells, 3899 flops, 142 clock gates, 3185.2 um2 of cells
     Vt: LVT 4885, RVT 13970, SLVT 5843 (23.7% SLVT)
     hardened cpe_tile instances: 16

What it decided
---------------

The tile is 75.60 um square. Its logic with scan is 2,947.3 um2, 0.3 um2 above
the 2,947 um2 up to which the plan keeps 73.44 um, so the specification's rule
gives 35 x 2.16 = 75.60 um. The floorplan of tile-place-3 already takes it::

   Floorplan: 2011 flops, logic with scan 2947.3 um2, die 75.60 um square, core 69.17 x 73.44 um, utilization 58.0%

The array then grows by 8.64 um each way, to the die of 354.24 x 384.48 um
(aspect 1.085, 136,200 um2) that the plan gives for this case in its section
"Floorplan".

The placed tile meets timing closely enough to need no RTL change for long
paths. At SS it is 2.1 ps short, well within 5% of the 888.9 ps period::

   worst slack max -2.10
   tns max -5.82
   Design area 2988 um^2 59% utilization.

The cell counts are far from sign-off's size check, which holds the
synthesized netlist (buffers and ties aside) to 57,000 cells for the top and
78,000 for the tile. The flat counts above, buffers and ties included, are
24,698 and 22,108.

Not checked
-----------

* The top was not floorplanned or placed in these runs, so its 3,469.4 um2
  with scan has not yet been set against the band.
* The tile was not timed at the other corners, and its negative slack is
  left to the later stages' repair.
* The area of each module, which is in each run's ``synth_stat.txt``.
