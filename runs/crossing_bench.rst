Crossing bench: resets in the middle of both clock-domain crossings
===================================================================

``tb/juliet_cpe_crossing_tb.sv`` drives ``juliet_cpe`` with resets of either
side while the apply and the phase readout are in flight, and checks the
crossings' rules at every edge. ``scripts/crossing_bench.sh`` builds it in
Icarus (13.0, ``-g2012``) and runs 22 simulations, four at a time, and
``make crossing-bench`` calls it, in CI too. We ran it on the RTL of commit
4025b29, on that of 55397bc, which had the first form of the reset notice,
and on that of 92584eb from before the repairs (``--rev REV`` takes
design.json and its files from that commit into ``build/crossing``).

4025b29 passes all 22 runs, and 300 more random runs (30 seeds, eight at
four core periods from 888.9 to 16000 ps and two at nominal clocks each).
92584eb fails 21 of 22, at least one run in every item. 55397bc fails 2 of
22 on the readout's boundary rule, for the cause described below.

What the bench checks
---------------------

At every core edge the bench holds each delayed copy of the configuration
to the working registers at its lag (3, 14, 18 and 16 edges), or to the
defaults if a clear came within the lag. Each load must take a request that
was up at the edge two before it and was not loaded before, with
``core_rst_n`` high at that edge, a transfer word that has not changed for a
core period, and at least 19 edges since the last load unless a clear came
in between. The acknowledge must rise exactly 18 edges after a load that no
clear has followed. Each request of either crossing must rise only while the
core's synchronizer shows the last one low.

On the readout, PHASE must never load within one core period after
``held_phase`` changed. Every PHASE read over AHB must be a value that p had
within the lag bound ceil((9 T_fab + 7 T_core) / T_core) + 1 core edges, or
0 after a fabric reset until the first readout has crossed. That first
crossing and the first new phase request are held to the bounds of the
interface document. p is forced at 5 fs after each core edge, to a new value
at every edge (``readout_boundary``, ``fab_reset_train``) or turned by 23
every 3 to 7 edges and 0 from the edge at which a core reset acts (the other
runs).

After the resets of each scenario, 40 quiet core edges pass and every part
of the configuration must equal either the defaults or the last snapshot
loaded. Each run ends with ``CROSSING PASS test`` or ``CROSSING FAIL``, and
each failure line names the rule, the time and both edge counts.

Core edges sit 25 fs off the 50 fs grid of the fabric edges, so the clocks
never coincide. All periods are at or above the rated ones.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Run
     - 92584eb
     - 55397bc
     - 4025b29
   * - item1_both_resets_a, _b
     - FAIL no-mix 20, 38
     - PASS
     - PASS
   * - item2_cancelled_apply
     - FAIL load 2, both-resets 2
     - PASS
     - PASS
   * - item2_pending_apply, _2000
     - FAIL load 18, pending 18 / load 14, request 98, pending 12
     - PASS
     - PASS
   * - item3_readout_boundary
     - FAIL boundary 224
     - FAIL boundary 1
     - PASS
   * - item3_fab_reset_train
     - FAIL boundary 921
     - FAIL boundary 25
     - PASS
   * - item3_fab_reset_train_16000_2000
     - FAIL load 1, request 921, lag 615
     - PASS
     - PASS
   * - item3_readout_lag, four ratios
     - FAIL at 888.9/2000, 6000/2000 and 6106.7/2000 (boundary, request, lag), PASS at 888.9/8000
     - PASS
     - PASS
   * - item4_random, ten runs from 888.9/7111.2 to 16000/2000
     - FAIL all ten (no-mix, load, request, boundary, lag)
     - PASS
     - PASS

The figures are error counts by rule. 92584eb and 55397bc were run with the
bounds of their own documents for the first request and PHASE at 0 after a
fabric reset; those two rules are left out of the table. A whole run takes
about 50 s of wall time and 3 minutes of CPU.

Some lines from 92584eb::

   CROSSING ERROR no-mix rule at 1182.348 ns (core edge 1330, fab edge 591): derotator_coef after core edge 1329 is word 0 033f, expected 003f, the default, since a clear within its lag of 16
   CROSSING ERROR both-resets rule at 402.783 ns (core edge 453, fab edge 201): the cancelled snapshot (table turned by 1) is loaded after the clear, R at fab edge 163, k = 366, gap 0.149 ns
   CROSSING ERROR load rule at 227.670 ns (core edge 256, fab edge 114): core edge 256 loads the request that rose at 207.300 ns a second time
   CROSSING ERROR boundary rule at 185.300 ns (core edge 208, fab edge 93): PHASE loads 0.298 ns after held_phase changed, less than a core period
   CROSSING ERROR lag rule at 1155.300 ns (core edge 80, fab edge 578): PHASE read 15, which p did not have in the last 10 core edges but 11 edges ago (p 23 after core edge 80)

Item 1 fails on 92584eb only where the pins overlap. With the fabric reset
starting at the first fab edge after the core reset's last low sample f or
later, the fabric reset reaches the core's synchronizer output at f + 3 at
the earliest, after the core reset has gone (its register acts at f + 2),
so 92584eb never sees both and never mixes. The bench therefore also starts
the fabric reset one and two fab edges earlier. 92584eb mixed in 8 of 18
scenarios at one edge earlier (copies kept X, working registers cleared),
and the repaired RTL cleared 10 and kept X in 8, with no mix::

   offset -1 (pins overlap): 10 cleared, 0 kept X, 8 mixed      (92584eb)
   offset -1 (pins overlap): 10 cleared, 8 kept X, 0 mixed      (55397bc)
   offset 0: 0 cleared, 18 kept X, 0 mixed                      (all)

Item 2, case A was hit in 2 of 8 request edges (first core edge 0.149 and
0.160 ns after R), and only those fail on 92584eb. In case B the second
apply was still pending in all 18 scenarios.

The first reset notice dropped on an earlier echo
-------------------------------------------------

55397bc's ``cpe_reset_notice`` raised the notice at every fabric reset and
dropped it at the first fab edge at which ``echo_seen`` was 1. After a
notice has dropped, ``echo_seen`` stays 1 for two or three fab edges at
nominal clocks, and for up to three core periods when the core runs slower.
A fabric reset in that time raised the notice again, and the old echo
dropped it at the next edge, before the core had seen it. In
``item3_fab_reset_train`` three one-cycle fabric resets 6 and 3 fab edges
apart did this at nominal clocks, and the fabric took the acknowledge of a
one-cycle phase request as that of the next::

   CROSSING ERROR boundary rule at 8819.300 ns (core edge 9921, fab edge 4410): PHASE loads 0.412 ns after held_phase changed, less than a core period

In 4025b29 a fabric reset asks for a notice, which rises only once the
last echo has dropped, and a reset while the notice is up needs none. A
first try of that cleared the core's echo at every edge at which the core
saw both resets, to give the loop known values at power-on. In the random
runs at 2003.7/2000 ps a both-resets view of one or two edges, when the pins
overlapped briefly, cleared an echo that was up, and it came back as a pulse
that dropped the next notice early (2 of the 300 extra seeds, boundary and
request rules). The echo is now cleared only after four edges of both
resets, as at power-on, and all 300 seeds pass. The interface document
leaves overlaps at the pins shorter than the power-on rule outside what the
crossings are specified for.

Measured figures (4025b29)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - T_core / T_fab (ps)
     - PHASE lag, largest / bound (core edges)
     - PHASE at 0, longest (ns)
     - Its bound (ns)
     - First phase request (ns)
     - Simulated (ns)
   * - 888.9 / 8000
     - 80 / 89
     - 88.0
     - 114.7
     - 64.0
     - 10,677
   * - 888.9 / 7111.2
     - 71 / 80
     - 92.4
     - 103.1
     - 71.1
     - 9,502
   * - 888.9 / 3288.9
     - 33 / 42
     - 42.8
     - 53.4
     - 32.9
     - 5,789
   * - 888.9 / 2000
     - 26 / 29
     - 34.0
     - 36.7
     - 26.0
     - 4,886
   * - 2003.7 / 2000
     - 14 / 17
     - 42.0
     - 50.0
     - 32.0
     - 5,131
   * - 5000 / 2000
     - 11 / 12
     - 82.0
     - 86.0
     - 62.0
     - 9,121
   * - 6000 / 2000
     - 8 / 11
     - 70.0
     - 98.0
     - 52.0
     - 13,321
   * - 14600 / 2000
     - 8 / 10
     - 174.0
     - 201.2
     - 130.0
     - 20,485
   * - 16000 / 2000
     - 8 / 10
     - 190.0
     - 218.0
     - 146.0
     - 27,601

Each row is the largest over the runs at that ratio. PHASE at 0 and the
first phase request are counted from the fabric reset's last low sample;
the bound is the interface document's 12 T_fab + 12 T_core after the last
acting edge, counted from the same sample. The closest that PHASE loaded to
a change of the holding register was 6.15 ns at 2003.7/2000 and 6.22 ns at
nominal clocks, against the rule's one core period. The figures of every run
are in ``build/crossing/rtl/figures.txt``.

Across the runs some loads took a request that a fabric reset had already
dropped at the load edge (it was up two edges before), and a few loads came
less than 19 edges after the previous one with a both-resets clear in
between. Both are allowed by the interface document, since the core loads a
whole snapshot and a clear abandons the load in progress.

Not checked
-----------

p is forced, so the design's own p after a core reset and the sample path
are not exercised. The sample port is idle and the netlists were not run.
Each of the 22 runs uses one seed; the 300 extra seeds were run once by
hand, not by make. The old RTL passed ``readout_lag`` at
888.9/8000 ps with the seed of the list. The bench reads internal signals of
``u_config``, ``u_regs`` and ``u_phase_readout`` that both RTL versions have,
so it does not look at the notice itself, only at what the notice must
guarantee.
