Lane equivalence of release 2.0
===============================

Release 2.0's lane (``rtl/cpe_metric.sv`` of commit 1bb5e34, unchanged on
main since) was checked against release 1.0's ``cpe_scorer`` and
``cpe_min16`` (commit 52f3687, kept unchanged in ``tests/fixtures/release_1_0``)
in the two steps of *Release 2.0 plan*, section How the new lane is proved
equal. Both steps pass, and each was seen to fail on a lane broken in one
line. The run was ``make lane-equivalence`` and ``make
lane-equivalence-cases`` on commit d4b0922, with Yosys 0.69 (``read_slang``
and its MiniSat) and Verilator 5.046, on at most 4 threads.

============================== ====================================== ========= ==========
Step                           Size                                   Time      Result
============================== ====================================== ========= ==========
1, release 2.0                 miter of 119 cells, 13,074 variables,  16 s      proved
                               37,033 clauses
1, release 1.0                 135 lemmas of about 93,800 variables   254 s     proved
                               and 266,200 clauses, then a miter of
                               1,370 cells
2, both lanes                  128^4 = 268,435,456 vectors            28 s      0 differ
============================== ====================================== ========= ==========

Cells are Yosys's word-level cells after the registers were collapsed and
the copies of the lane merged. Step 2's time includes the 6 s Verilator
build. ``make lane-equivalence`` took 4 min 58 s and ``make
lane-equivalence-cases`` 1 min 11 s.

Step 1
------

Each lane is wrapped with a select that sets any rotated component outside
[-63, 64] to 0, every ``cpe_clock_gate`` is replaced by a stand-in that
passes the clock, and a techmap turns every register into a wire, so that
the lane becomes a function of the rotated components and the penalty
table. The script asserts that no flop or latch is left. The shell form
reads the lane's own signals through hierarchical references: release
1.0's 8 pair sums and their one-hot shells, release 2.0's ``inner_sum`` and
``top_sum``. From them it forms D, with D_s = 16,383 for a release 1.0 shell
without a candidate, and takes the lowest D_s + P[s] in 16 bits. Only the
low 14 bits are compared with the lane. Step 2 checks that every D_s lies in
[0, 16,383] and the lowest at most 16,128, so the form's full value never
leaves the 14 bits for any table.

Release 2.0 proves in one miter. The form adds P[s] to the offset 392 s -
28 U_s before the sum of I, in the lane's own order. With the penalty added
last, the miter did not decide in 5 minutes. Both orders give the same
16-bit value.

Release 1.0 does not prove in one miter. The lane adds each penalty to a
candidate before its 16-way minimum and the form adds it after each shell's
minimum, so the two share no comparison:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Solver on release 1.0's miter alone
     - Result
   * - Yosys ``sat``, 1,800 s (1,368 cells, 93,807 variables, 266,281
       clauses)
     - ``proof did time out``
   * - kissat 4.0.2 and CaDiCaL 1.7.4 on its CNF, 1,200 s each (a)
     - no answer
   * - ABC ``iprove``, ``dprove`` and ``&cec``, 900 s each (a)
     - no answer

(a) On an earlier form that took each shell's minimum in sequence, not by
quarters. The two solvers were installed for this trial only and the check
does not use them.

The proof therefore goes through the lane's 16 scores. Each lemma is one
SAT call on the collapsed lane and its form together, and assumes (``sat
-set``) only lemmas proved before it:

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Lemma
     - Calls
     - Assumes
   * - the lane's metric is at most score j
     - 16
     - nothing
   * - the metric equals one of the scores
     - 1
     - the line above
   * - score j is its distance sum plus its shell's P[s]
     - 16
     - nothing
   * - D_s is at most the distance sum of each candidate of shell s
     - 80
     - nothing
   * - the form is at most D_s + P[s]
     - 5
     - nothing
   * - the form is at most score j
     - 16
     - the three above
   * - the form equals one of the scores
     - 1
     - the line above

The miter then assumes the second and last lines, so the lane's metric and
the form are both the lowest of the same 16 scores, and it proves. Each
lemma is asked one bit at a time. On a bare copy of ``cpe_min16``'s tree the
16 bits of "the metric is at most score j" in one call did not decide in 2
minutes, where each bit alone took under 0.1 s.

Step 2
------

``tests/lane_equivalence/lane_vectors.sv`` holds both lanes with the same
stand-in gates and reads each D vector through the same modules as step 1.
The C++ driver clocks the model once for each vector of rotated components,
clips each D vector (every entry more than 255 above the lowest set to
16,383), and compares. It counts the vectors and fails on any difference,
on a D vector out of range, or on a count other than 128^4::

   vectors compared: 268435456 of 268435456
   D vectors different after clipping: 0
   D vectors out of range: 0
   PASS lane vectors: release 1.0 and 2.0 give the same clipped D vector for all 268435456 vectors

Broken lanes
------------

``make lane-equivalence-cases`` edits one line of a lane with ``sed`` into
``build/lane_equivalence/cases`` and passes only when the step fails at the
expected place:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Edit
     - Step
     - Output
   * - ``cpe_scorer``: candidate 5's distance sum one too high
     - 1
     - ``counterexample at rotated (0 0 0 0), penalties (187 193 0 193 129)``,
       ``FAIL lane proof release_1_0: counterexample to score_split[5]``,
       exit 1, after 22 of 136 calls
   * - ``cpe_metric``: shell 2's term one too high
     - 1
     - ``counterexample at rotated (-7 30 0 -31), penalties (54 9 251 18
       92)``, ``FAIL lane proof release_2_0: counterexample to miter``,
       exit 1 (shell 2 gives the metric there, 481 against 482)
   * - ``cpe_metric``: u = m also for m <= 7
     - 2
     - ``different r = (7, 0, 0, 0): release 1.0 D = (147, 16383, 16383,
       16383, 16383) ..., release 2.0 D = (147, 343, 735, 1127, 1519)
       clipped (147, 343, 16383, 16383, 16383)``, ``D vectors different
       after clipping: 36547536``, exit 1

The last one fails at the example of *Release 2.0 plan*, section Why it
equals the 16-candidate minimum, item 3, where the clipped D vectors differ
in shell 1 (343 against 16,383), and in 36,547,536 vectors in all. The
step 1 script also stopped with exit 2 and ``miter undecided after 1 s``
when given a limit of 1 s, and with ``yosys not found`` without Yosys, and a
copy of the driver that skipped the last value of one component printed
``FAIL lane vectors: 266338304 vectors compared, not 268435456``.

Not checked
-----------

* The lemmas are combined by the argument above, not by one solver run.
  Each is proved for every input, and none assumes a later one.
* Step 1 reads the lanes through Yosys's ``read_slang`` and step 2 through
  Verilator, so the two steps do not share a front end. Neither was run on
  the synthesized netlist.
* The times are from a machine shared with other runs.
