Top routing
===========

The top was placed, given its clock trees and routed against the views of
the routed tile (insertion delay 202 ps at SS, the mean of its minimum and
maximum clock tree path). Its stages ran from the committed scripts in this
order: ``place.tcl``, ``cts_band.tcl``, ``cts.tcl``, ``grt.tcl``,
``route.tcl`` and ``finish.tcl``, the last three started by hand while the
tile's hold repair held ``make`` back.

Clock trees
-----------

The balance put 5 delay buffers ahead of the band's roots::

   crossing registers: 318 of 318, tile insertion delay 202.0 ps
   crossing registers 444.8 ps, tiles' port registers 596.8 ps
   ...
   crossing registers 583.4 ps, tiles' port registers 593.8 ps

After repair at SS and FF on placement estimates: setup +0.0 ps and hold
+27.2 ps at SS, hold +9.8 ps at FF, with 672 hold buffers.

The balance only matches the means of the two sides. Over all of the top's
core_clk registers the arrival still spreads widely on placement estimates,
which ``report_clock_latency`` shows on the tree's database::

    321.22         network latency u_argmin.key[122]$_DFFE_PP_/CLK
            639.88 network latency u_config.g_coef[9].coef_word[9]$_SDFF_PP0_/CLK
   ---------------
    321.22  639.88 latency
            318.66 skew

The stock builder's band trees (one for the clock gates and one for the
ungated registers, which it balances by delay buffers of its own) are deep
and uneven along the 417 um band, and this was not looked into further in
this pass. That is far over
the 100 ps allowed across the hierarchy, and it is the first thing to fix in
the top's next pass, ahead of the routing fixes below.

Global route
------------

Global routing needed 16 extra passes to clear its overflow and ended with
none (12.6% of the resources, 648,738 um of wire, against 521,369 um in the
first trial on an earlier placement). Its parasitics left the top far short::

   Global route slow: setup WNS -764.5 TNS -17393.5, hold WNS 18.7 TNS 0.0 ps
   Global route fast: setup WNS -376.4 TNS -2116.4, hold WNS -4.9 TNS -8.0 ps
   Global route after repair slow: setup WNS -203.0 TNS -848.7, hold WNS 27.9 TNS 0.0 ps
   Global route after repair fast: setup WNS -11.8 TNS -11.8, hold WNS 9.0 TNS 0.0 ps

The worst paths all end at tile input pins. The worst, to ``in_data[74]`` of
tile 10 in the mirrored top row, ends in one unbuffered wire::

   1   78.3   44.0  177.5 1107.6 v place6617/Y (BUFx24_ASAP7_75t_SL)
             1382.9  459.3 1566.9 v g_tile[10].u_tile/in_data[74] (cpe_tile)

so the design-wide 320 ps transition limit in the SDC did not reach the
tiles' pins: the resizer judges transitions at pins that have a limit of
their own, and the tiles' timing views give their inputs none. The fixes for
the next pass are a transition limit on the tiles' input pins in their
views, or a maximum wire length in repair, and a second balance of the trees
on global-route parasitics. The clock arrival at the band's sample registers
was then 45 ps after the tiles' port registers.

Detailed route
--------------

A first try with three passes was stopped in its second pass: the first pass
took 28 minutes and left 11,918 markers, and the second had reached 20% after
11 minutes. ``route.tcl`` now stops the router after passes 0 and 1
(``-droute_end_iter 1``; its comment says one pass, which is wrong). The rerun
gave the same 11,918 markers after pass 0 and was in pass 1 when this record
was written.
