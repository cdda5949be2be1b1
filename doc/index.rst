==========
juliet-cpe
==========

juliet-cpe is the carrier phase estimator of a coherent optical DSP. It
removes the carrier phase of one 4.5 GBd slice with 12 test-phase tiles and a
quadrant unwrap, in ASAP7 at 1.125 GHz.

* `juliet-cpe specification <specification.html>`_ gives the function, the
  arithmetic, the pipeline, clocking, scan, floorplan and power grid.
* `juliet-cpe interface <interface.html>`_ gives the ports, registers, resets
  and port timing of the top and the tile.
* `juliet-cpe integration notes <integration.html>`_ give the outline, pin
  map, clock budgets, resets, power and scan connections and views for the
  chip, and what is still open.
* `juliet-cpe design review <design_review.html>`_ lists the faults found in
  the plan, their fixes and the runs that cover them.
