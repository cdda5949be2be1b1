Cells and flops by module at synthesis
======================================

The flow synthesizes each level flat, so its count gives no split by module.
To see where release 1.0's cells go, we synthesized both levels again with
ORFS keeping every module, mapped to ASAP7 as the flow maps them (CORNER WC,
LVT, RVT and SLVT, empty adder map, ``-noabc``, the Makefile's
DONT_USE_CELLS), and counted each module's cells from Yosys's stat report.
The run is synth-modules-1.

How it was run
--------------

The run was made at commit 6ae2fd8, whose RTL is release 1.0's:
``git diff 52f3687 6ae2fd8 -- rtl/`` is empty, as is the same diff over both
``config.mk`` files, ``flow/common/canonicalize.tcl``, the constraints and the
design files, and DONT_USE_CELLS in the Makefile has not changed. The two
levels ran at the same time, one Yosys each::

   scripts/module_counts.sh cpe_tile
   scripts/module_counts.sh juliet_cpe

The script runs ORFS synthesis up to ``1_2_yosys.v`` twice, in
``build/module_counts/<level>/``. The hierarchical run adds
SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0 and
``flow/common/canonicalize_hierarchical.tcl`` as the canonicalize hook. That
hook does what ``canonicalize.tcl`` does without its flatten and marks every
module keep_hierarchy, so no module is flattened whatever its size. The flat
run uses the Makefile's settings alone, and its count is printed again by
``flow/common/synth_cells.tcl``, as in the Makefile's ``1_synth_cells.log``.
The two counts of the flat run must agree. The table goes to
``build/module_counts/<level>/module_counts.log``.

The slang frontend makes a module of each instance (for example
``cpe_scorer$cpe_tile.g_lane[2].u_scorer``), and the script groups them by the
module they were made from. It stops with a FAIL line when a synthesis fails,
a report is missing, a line of the stat report is not understood, the
modules' rows do not add up to the design hierarchy's totals, or a module
reached synthesis without keep_hierarchy. We saw it fail on each: a copy of
the tile's report with one line added, a missing report, a copy with one
scorer's flop count lowered by one, a copy with the hierarchy's flop total
lowered by one, the flat run's RTLIL in place of the hierarchical one, and
ORFS at a path that does not exist.

Cells are all ASAP7 cells, flops included. Flops are the DFF and SDF cells
(every one is a DFFHQNx1 here) and clock gates the ICG cells, which sit in
cpe_clock_gate modules of their own. A module's figures leave out its
submodules, its clock gates among them. Neither level has a latch.

The tile
--------

.. list-table:: cpe_tile, hierarchical synthesis (synth-modules-1)
   :header-rows: 1

   * - Module
     - Instances
     - Cells, one instance
     - Flops, one instance
     - Cells, tile
     - Flops, tile
   * - cpe_tile's own logic
     - 1
     - 759
     - 366
     - 759
     - 366
   * - cpe_rotator (two a lane)
     - 8
     - 1,423
     - 68
     - 11,384
     - 544
   * - cpe_scorer
     - 4
     - 5,124 (lane 0: 5,255)
     - 344
     - 20,627
     - 1,376
   * - cpe_min16
     - 4
     - 1,336
     - 70
     - 5,344
     - 280
   * - cpe_window
     - 1
     - 1,680
     - 341
     - 1,680
     - 341
   * - cpe_clock_gate
     - 97
     - 1
     - 0
     - 97
     - 0
   * - Total
     -
     -
     -
     - 39,891
     - 2,907

The tile's own logic holds the port registers and each lane's copies of them,
the valid pipelines and the gate enables. Of its 759 cells, 366 are flops and
358 inverters. Its 24 clock gates (6 a lane) clock the rotators. Each scorer
has 12 more, each min16 3 and the window 13.

One lane, with its two rotators, scorer, min16 and 21 clock gates, comes to
9,327 cells and 550 flops (lane 0 9,458 cells). The scorer of lane 0 has the
same logic as the other three, since its canonical RTLIL differs only in
Yosys's numbered names, but ABC mapped it to 131 more cells.

The top
-------

.. list-table:: juliet_cpe, hierarchical synthesis (synth-modules-1)
   :header-rows: 1

   * - Module
     - Instances
     - Cells, one instance
     - Flops, one instance
     - Cells, top
     - Flops, top
   * - juliet_cpe's own logic
     - 1
     - 4
     - 0
     - 4
     - 0
   * - cpe_sample_path
     - 1
     - 3,508
     - 1,745
     - 3,508
     - 1,745
   * - cpe_argmin
     - 1
     - 2,206
     - 256
     - 2,206
     - 256
   * - cpe_unwrap
     - 1
     - 897
     - 64
     - 897
     - 64
   * - cpe_derotator
     - 1
     - 13,490
     - 540
     - 13,490
     - 540
   * - cpe_regs
     - 1
     - 1,959
     - 468
     - 1,959
     - 468
   * - cpe_config
     - 1
     - 1,685
     - 465
     - 1,685
     - 465
   * - cpe_phase_readout
     - 1
     - 65
     - 14
     - 65
     - 14
   * - cpe_valid_pipeline
     - 1
     - 65
     - 22
     - 65
     - 22
   * - cpe_sync
     - 6
     - 4
     - 2
     - 24
     - 12
   * - cpe_clock_gate
     - 133
     - 1
     - 0
     - 133
     - 0
   * - Total
     -
     -
     -
     - 24,036
     - 3,586

The top's own logic is three buffers and a tie cell. The twelve hardened
tiles are black boxes here and are not counted. The synchronizers sit two
each in cpe_config, cpe_regs and cpe_phase_readout. Of the clock gates, 72
are in the sample path, 22 in the derotator, 16 in cpe_config, 15 in
cpe_regs, 4 in the argmin and 4 in the unwrap. The argmin's gate for its
fourth group (``u_argmin.g_group[3].u_gate``) was removed in synthesis. With
12 tiles that group's keys are constant, so its 19 flops are removed and the
gate drives nothing. The flat run also counts 133 clock gates.

Hierarchical against flat
-------------------------

.. list-table:: Synthesis totals (synth-modules-1)
   :header-rows: 1

   * - Level
     - Cells, hierarchical
     - Cells, flat
     - Difference
     - Flops, hierarchical
     - Flops, flat
   * - cpe_tile
     - 39,891
     - 36,539
     - +3,352 (+9.2%)
     - 2,907
     - 2,907
   * - juliet_cpe (tiles not counted)
     - 24,036
     - 22,913
     - +1,123 (+4.9%)
     - 3,586
     - 3,568

The flat runs, as ``synth_cells.tcl`` gives them::

   cpe_tile synthesis: 36539 cells, 2907 flops, 97 clock gates, 4560.9 um2 of cells
     Vt: LVT 3914, RVT 25598, SLVT 7027 (19.2% SLVT)
   juliet_cpe synthesis: 22913 cells, 3568 flops, 133 clock gates, 2943.1 um2 of cells
     Vt: LVT 4368, RVT 13240, SLVT 5305 (23.2% SLVT)
     hardened cpe_tile instances: 12

In the tile the difference is all logic, since flops and clock gates agree.
Yosys and ABC cannot share or simplify logic across a module boundary, so
the modules add up to 9.2% more than the flat tile. The module figures are
best read as shares of the flat count.

The top's 18 extra flops are ``valid[18:1]`` of cpe_valid_pipeline. Each bit
loads the same value as a kept register in another module (cpe_sample_path's
stage enables, and cpe_derotator's product enables for the last bit), and
flat synthesis merges the two.

What was not counted
--------------------

* Cells that later stages add: placement buffers and repair, hold buffers,
  the clock tree, tap and fill cells.
* cpe_tile's own logic by lane. The lanes are generate blocks, not modules.
* The area of each module. It is in each run's
  ``reports/asap7/<level>/base/synth_stat.txt``.
* A split of the difference by module, which the flat run cannot give.
* Two registers that ``canonicalize.tcl`` marks keep across a module
  boundary, and the hierarchical hook does not: the tile's ``metric_valid``
  and the second stage of ``u_regs.u_acknowledge_sync``. Neither has a twin
  in its own module to be merged with, and the tile's flop counts agree.
