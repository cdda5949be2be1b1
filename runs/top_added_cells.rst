Release 1.0 top, cells after synthesis
======================================

Release 1.0's top synthesizes at 22,913 cells and routes at 34,554. To plan
a top with 16 tiles under its limit of 38,000 cells, we counted what the flow
adds and what each added cell serves. ``scripts/added_cells.sh`` takes the
floorplan database, which holds the synthesized netlist, and a later one.
Each cell of the later database that the floorplan lacks is followed forward
through other added cells to the first original cell it drives: a tile pin
or a port names its group. Cells that reach no tile pin or port are followed
back to their driver instead, and the rest are the band's. Buffers whose name
begins with ``hold`` are also grouped by the register they feed.

The run was made on release 1.0's build in a fresh clone of cc92d8c, whose
netlists are byte for byte those of the hand-off (``handoff/``), at 8
threads (about two hours from the tile's synthesis to the top's final
database)::

   scripts/added_cells.sh build/juliet_cpe/2_floorplan.odb build/juliet_cpe/4_place.odb
   scripts/added_cells.sh build/juliet_cpe/2_floorplan.odb build/juliet_cpe/6_final.odb

==================================================== ============ ==========
Added cells                                          Placement    Final
==================================================== ============ ==========
repeaters on ``in_data`` to the tiles                2,649        4,065
repeaters on ``cfg_penalty``                         1,074        1,822
repeaters on ``cfg_cos`` and ``cfg_sin``             447          895
repeaters on ``out_wsum`` from the tiles             680          1,135
other repeaters to and from the tiles and ports      612          870
repeaters in the band                                635          809
hold buffers                                         0            2,513
clock trees                                          0            607
port buffers                                         322          322
total                                                6,419        13,038
==================================================== ============ ==========

Both databases lack 1,397 of the floorplan's instances, the synthesis
buffers that placement removes, so the final top holds 22,913 + 13,038 -
1,397 = 34,554 cells. The global-route database already holds the final
count, and detailed route and the finishing stages add none.

The hold buffers go mostly to two places that do not grow with the tile
count:

::

      700 u_sample_path.g_stage
      640 u_sample_path.g_port_lane
      168 u_argmin.key
      150 u_derotator.g_lane
       99 tile_coef

The first are the delay line's stages, a shift with no logic between them,
and the second the input port registers, whose gated clock arrives later than
the mean that the ``in_*`` budgets count from. By buffer name, 2,549 of the
repeaters were put in by placement's repair and 3,310 by the cut of long nets
into 70 um runs after placement.

The script stops with ``ADDED_CELLS FAIL`` and exit 1 when a database is
missing, as it did on ``build/juliet_cpe/missing.odb``, or when the census
prints no total.
