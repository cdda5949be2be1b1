Rebuild from a clean checkout
=============================

``make -k signoff`` was started on a fresh clone of commit 9160a83 in a
folder of its own, with an empty build folder, its own HOME and make's
default single job; the stages run at the thread counts that their scripts
pin (8 for the tile, 4 to 12 for the top's stages). It ran beside the top's
fourth pass at the lowest scheduling priority. A full run takes longer than
the time this session had left for it (by the earlier build's stage logs, about
1 h 30 min for the tile to GDS,
30 to 40 minutes for its sign-off run, about 3 h 30 min for the top to GDS
and about 2 h for its sign-off run, DRC most of it), so it is recorded here
as far as it went. The stamps hold the content of every input, so the same
command in the same folder carries on from the last finished stage.

What it rebuilt, compared with the build folder that the earlier figures
come from:

.. list-table::
   :header-rows: 1

   * - Result
     - Against the earlier build
   * - Tile: floorplan, scan, placement, clock tree, global route, route,
       Vt swaps, final database and netlist
     - the same files, byte for byte
   * - Tile: SPEF
     - the same but for the date line
   * - Tile: GDS
     - the same layout (KLayout's layout comparison); the files differ in
       their time stamps
   * - Tile: sign-off run (``signoff run signoff/cpe_tile.toml -j 4``)
     - SIGNOFF PASS, 26 checks
   * - Tile views for the top: abstract LEF, SS and FF Liberty
     - the same files
   * - Top: floorplan, supply grid and scan databases
     - the same files as the third pass's

The synthesis netlists differ only in the source paths that Yosys writes
into their attributes (the clone's folder against the working folder); the
floorplan read them to the same database.

The top's placement, clock trees and global route were rebuilt too, and then
the run was stopped before the top's detailed route, which would have shared
the machine's memory with the fourth pass's router. These stages differ from
the third pass's, whose placement and clock trees had read the tile's views
from before the tile's Vt swaps (*Top, third pass to GDS*): at global route,
after repair, setup is -3.2 ps at SS and hold +10.1 ps at SS and +4.9 ps at
FF (third pass -0.2, +22.3 and +10.0 ps), with 723,815 um of wire and no
overflow. The fast tile view, which the clock-tree stage was the first to
need, was written in a session of its own on the way and is the same file as
before; the typical view is needed only by the hand-off and was not written.

Still to run from this folder: the top's detailed route and the stages after
it, its sign-off run, the own checks and ``make handoff``.

The fifth pass in the same folder
---------------------------------

The folder then carried on with the top's fifth pass (*Top, fifth pass:
crossing registers balanced to the tiles' window*). Each restart pulled
main into the clone and ran make again; the stamps kept every stage whose
inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Commit pulled
     - Command
     - What ran
   * - d2cfb2a, 8d6b72d
     - ``make -k -j 2 signoff``
     - the tile's typical view and latency table (new to this folder); at
       d2cfb2a the top's clock tree stage, stopped; at 8d6b72d the clock
       tree stage, global route and the first minutes of detailed route,
       stopped when a trial elsewhere showed the table's 38.8 ps error, and
       the tile's sign-off run (SIGNOFF PASS, 26 checks)
   * - bfe176e
     - ``make -k -j 2 signoff``
     - the tile's latency table (new), the top's clock tree stage, global
       route and detailed route, with the tile's sign-off run beside them
       (SIGNOFF PASS, 26 checks)
   * - 6979f67, 878d6f0
     - pulled while the route ran
     - the repair stage (878d6f0's script, which kept the route) and the
       finishing stage with its clock trims (6979f67's script), the GDS,
       and the first own checks
   * - 878d6f0
     - ``make -k -j 2 signoff-top checks handoff SIGNOFF_TILE_RUN=``
     - the top's sign-off run at 12 jobs (2dc6a45's Makefile; the first
       invocation's recipe had 4, and was stopped before it began), the
       own checks and the hand-off views

The tile, the top's floorplan, grid, scan, placement and band trees were
not rebuilt in these runs: their stamps matched those written from 9160a83
above. Every stage that ran did so from committed files, and the folder's
stamps describe the results; the last invocation, at 878d6f0, rebuilt no stage.

The top's sign-off run in this make (``signoff run signoff/juliet_cpe.toml
-j 12``) ended SIGNOFF FAIL on three items: slack failed only on the stale
pending row for setup (setup passed at every mode and corner, +0.8 ps at
SS), record on the changed setup figure, and electrical stayed open on 16
standard-cell pins. The pending rows were brought up to date (afe46cf) and
the run repeated with ``--record`` in the same folder: SIGNOFF OPEN,
electrical alone open; see *Top, fifth pass*.

Hand-off views
--------------

``make handoff`` (in the last invocation) wrote build/handoff from the fifth
pass: juliet_cpe.gds (172 MB), juliet_cpe.lef, juliet_cpe_slow.lib,
juliet_cpe_typ.lib and juliet_cpe_fast.lib (each corner in a session of its
own, with the SDC it was written from), juliet_cpe.v, juliet_cpe.spef, the
func and shift SDC, and the tile's GDS, LEF, Liberty at the three corners,
netlist and SPEF. They are build results and are not committed.
