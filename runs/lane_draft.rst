Release 2.0 lane draft
======================

The plan of release 2.0 (*Release 2.0 plan*) replaces each lane's 16 candidate
scores and minimum with the shell form. To estimate the tile and to try the
equivalence check, we wrote a draft of the new metric unit and synthesized it
inside release 1.0's tile. The draft is not the design. It is kept as
``runs/lane_draft.patch`` against commit cc92d8c, so that the figures below
can be made again, and release 2.0's RTL will be written afresh.

The patch adds ``rtl/cpe_metric.sv``, with each operator in a small module of
its own so that a hierarchical synthesis counts it, changes ``cpe_tile`` to
use it in place of ``cpe_scorer`` and ``cpe_min16``, and adds the miter of
``tests/lane_equivalence``. To remake the figures::

   git apply runs/lane_draft.patch          # in a scratch clone
   scripts/module_counts.sh cpe_tile

Synthesis
---------

``scripts/module_counts.sh cpe_tile`` on the patched tree (flow settings of
release 1.0, one thread, 3 min 50 s):

::

   cpe_tile hierarchical: 26372 cells, 2035 flops, 69 clock gates, 0 latches
   cpe_tile flat: 21928 cells, 2019 flops, 69 clock gates, 0 latches
   cpe_tile synthesis: 21928 cells, 2019 flops, 69 clock gates, 2768.0 um2 of cells
     Vt: LVT 2717, RVT 14906, SLVT 4305 (19.6% SLVT)

================================ ========== ============ ==========
Tile at synthesis, flat          Cells      Area (um2)   Flops
================================ ========== ============ ==========
release 1.0 (synth-modules-1)    36,539     4,560.9      2,907
draft                            21,928     2,768.0      2,019
================================ ========== ============ ==========

One lane's metric unit, hierarchical, by operator:

=============================================== ====== ======
Module                                          Count  Cells
=============================================== ====== ======
``op_magnitude``                                4      64
``op_inner_square`` (distance, square, u)       4      648
``op_exchange`` (7 bits)                        5      315
``op_inner_sum``                                1      268
``op_prefix``                                   1      133
``op_shell_score``                              4      828
``op_lowest`` (14 bits)                         4      368
``op_final_add``                                1      86
``cpe_metric`` own (196 flops and their loads)  1      393
clock gates                                     8      8
total                                                  3,111
=============================================== ====== ======

Against release 1.0's 5,124 cells of ``cpe_scorer`` and 1,336 of
``cpe_min16`` a lane. The hierarchical count is 20% above the flat one, since
the operator modules stop optimization at their edges.

Equivalence
-----------

The miter (``tests/lane_equivalence/miter.ys``) holds release 1.0's lane and
the draft's, with every clock gate passing the clock, every register
collapsed to a wire and the rotated values limited to [-63, 64]. After the
collapse it has 45,651 variables and 127,945 clauses.

=================================== =============== ==============================
Prover                              Time allowed    Result
=================================== =============== ==============================
Yosys ``sat -prove trigger 0``      1,800 s         ``proof did time out``
ABC ``cec`` on the two lanes' BLIF  900 s           no answer
=================================== =============== ==============================

Two earlier tries are not counted: a sequential miter with the rotators in
front (stopped after 47 minutes with no answer) and one without the range
limit, which found the expected counterexample, a rotated value of 67 that
the rotators never give.

The draft's arithmetic was also compared with the 16-candidate minimum by a
short script outside the repository, over every combination of 24 chosen
values of the four components under eight penalty tables and over 300,000
random cases, with no difference. Neither the script nor that comparison is
a proof.

Not done
--------

* The equivalence was not decided. The plan splits the proof for release
  2.0, and lists the simulation that stands in if the split proofs are not
  decided either.
* The draft was not placed or timed. Its stage paths were judged from the
  operators' depth only.
