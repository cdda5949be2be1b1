Tile views against flat timing, trial
=====================================

The top is placed, repaired and signed off with each tile copy timed through
the tile's Liberty view, so a view that times a tile pin better than the tile
itself would let a miss through. ``scripts/view_vs_flat.sh CORNER MODE``
checks this pin by pin. For every pin of every copy it takes the worst setup
and hold slack of the paths through the pin, once in a session with the view
and once flat (linked and annotated as ``scripts/flat_timing.sh`` does), and
calls the view optimistic wherever its slack is higher. For a tile input the
view's slack is that of its setup or hold check at the pin. For an output it
is that of the paths that start at the pin.

This is a trial on estimated parasitics, not a sign-off figure. Neither level
was routed. The top was a trial build to global route with its estimated
parasitics, not built from this branch. The views were written from the
tile's placement, and the flat tile was the same placement's netlist and
estimated SPEF, so the two sides differ only in how the tile is modelled. No
typical view was written for the trial, so TT was not run.

Results
-------

Of the 175 signal pins of each of the 12 copies, 173 are timed on both
sides. The clock pin and ``scan_en`` are not compared. In func, hold from the
scan ports is not checked, so those pins have setup only.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Pins compared
     - Worst setup optimism (ps)
     - Worst hold optimism (ps)
     - Optimistic pins, setup / hold
     - Run time
   * - func SS
     - 2,076
     - +235.9 at ``g_tile[10].u_tile/scan_in[1]``, +35.9 on functional pins (``cfg_sin``)
     - +24.3 at ``g_tile[10].u_tile/out_wsum[2]``
     - 1,860 / 2,021
     - 282 s
   * - func FF
     - 2,076
     - +140.0 at ``g_tile[4].u_tile/scan_in[1]``, +27.0 on functional pins (``cfg_penalty``)
     - +16.8 at ``g_tile[8].u_tile/out_wsum[15]``
     - 1,860 / 1,446
     - 295 s
   * - shift SS
     - 2,076
     - +35.9 at ``g_tile[6].u_tile/cfg_sin[2]``
     - +35.6 at ``g_tile[8].u_tile/scan_out[1]``
     - 1,860 / 2,065
     - 293 s
   * - shift FF
     - 2,076
     - +27.0 at ``g_tile[4].u_tile/cfg_penalty[26]``
     - +18.2 at ``g_tile[6].u_tile/scan_out[0]``
     - 1,860 / 1,490
     - 295 s

Every run ended in ``FAIL view_vs_flat ... the tile's view is optimistic
against flat timing``, exit 1. The run time covers both sessions side by
side, one thread each. One pin passes with the view and fails flat:
``g_tile[11].u_tile/cfg_sin[2]`` at SS in func, setup +28.32 ps with the view
and -2.68 ps flat.

Worst optimism of each port over its bits and copies, in func (ps):

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``in_data``
     - +32.5
     - +16.9
     - +24.1
     - +6.0
   * - ``in_valid``
     - +22.7
     - +12.1
     - +18.2
     - +1.5
   * - ``core_rst_n``
     - +28.5
     - +17.2
     - +21.1
     - +6.0
   * - ``cfg_cos``, ``cfg_sin``
     - +35.9
     - +17.8
     - +26.3
     - +6.1
   * - ``cfg_penalty``
     - +29.3
     - +22.1
     - +27.0
     - +9.1
   * - ``cfg_enable``
     - +23.6
     - +9.1
     - +20.9
     - +0.5
   * - ``out_wsum``
     - -8.4
     - +24.3
     - -10.3
     - +16.8
   * - ``scan_in``
     - +235.9
     - not checked
     - +140.0
     - not checked
   * - ``scan_out``
     - -239.8
     - not checked
     - -141.4
     - not checked

Causes
------

At an input the view's check is one scalar per edge. We took
``g_tile[0].u_tile/cfg_enable`` at SS apart. Flat, the path from the pin runs
through an input buffer to ``g_lane[1].enable_port`` in 56.6 ps, the
register's clock arrives 206.1 ps after the tile's clock pin, and its setup
is 31.5 ps. So the pin must be 118.1 ps ahead of the clock pin, and the view
asks for 136.3 ps, which is 18.2 ps less. The 5% derates on those two
delays would come to about 13.5 ps, so most of the gap fits the view's
scalar having been taken without them. That would also explain the hold
optimism, where the tile's clock tree is late-derated flat. The rest fits
the ideal transition that the view assumes at the pin, where flat it is
about 50 ps. We have not traced the hold gap at ``out_wsum``.

The large figures at the scan ports in func come from their constraint. It
bounds them with ``set_max_delay -ignore_clock_latency``. Flat, that drops
the whole clock latency at the tile's first scan flop, and through the view
the tile's own clock insertion is already folded into the check, so the
bound gains it at ``scan_in`` and loses it at ``scan_out`` (about 236 ps at
SS). In shift, where the scan ports are timed to the clocks, they line up
with the other pins.

Open
----

The check has not yet run on routed data. On these figures the views of
every corner would fail it, at nearly every pin. The scan-port bound in the
func constraints needs either a form that the view can carry or a budget on
the tile's side.
