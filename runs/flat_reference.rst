Flat timing from sign-off's reference register
==============================================

Flat timing (``scripts/flat_timing.sh``) used to count the top's port budgets
from the register nearest the mean clock arrival over every register it
sees, those of the twelve tile copies included. Sign-off times the top with
the tiles' views and takes the register nearest the mean over the top's own
3,087 ``core_clk`` registers, which at FF on release 1.0's route is 12.7 ps
earlier (*Eighth pass: the tile's views against flat timing*). Since commit
e358013 a short session with the tile's Liberty view of the corner chooses
the register as sign-off does (``scripts/reference_register.tcl``), the flat
session takes it through ``scripts/top_reference.tcl``, and the script fails
unless the budgets count from it.

The six runs were made on release 1.0's netlists and SPEF, rebuilt in a fresh
clone of cc92d8c (byte for byte the hand-off netlists), with the scripts of
e358013, three sessions at a time::

   scripts/flat_timing.sh SS|TT|FF func|shift

::

   port budgets of core_clk from u_derotator.g_lane[0].g_pair[0].q_cos[12]$_DFF_P_/CLK
     (the view session's register, -0.81 off the mean over 3087 registers outside
     the blocks, 34884 inside left out)                                    [SS]
   port budgets of core_clk from u_derotator.g_lane[0].g_pair[1].q_sin[6]$_DFF_P_/CLK
     (the view session's register, -0.52 off ...)                          [FF]

============ ================== ================== =============== =============
Corner, mode Setup, mean of all Setup, sign-off's  Hold            Skew, crossing
============ ================== ================== =============== =============
SS func      +2.3 ps            +2.3 ps            +13.0 ps        68.4, 36.7 ps
TT func      +186.9 ps          +186.9 ps          +5.8 ps         54.5, 35.6 ps
FF func      +279.8 ps          +266.5 ps          +1.5 ps         51.5, 38.7 ps
SS shift     +593.8 ps          +593.8 ps          +13.0 ps        68.4, 36.7 ps
TT shift     +677.9 ps          +677.9 ps          +5.8 ps         54.5, 35.6 ps
FF shift     +726.9 ps          +726.9 ps          +1.5 ps         51.5, 38.7 ps
============ ================== ================== =============== =============

The earlier column is the eighth pass's (*Eighth pass: the tile's views
against flat timing*). Only
FF's worst setup moved, by 13.3 ps, on a path from a top port, as the
reference's 12.7 ps suggests. Hold, skew and crossing skew do not depend on
the reference. All six end in ``PASS``.

The view check with its refactored sessions (the reference procedures moved
into ``scripts/timing_session.tcl``) was run again at SS in func and passed
as before: setup worst optimism -1.13 ps at ``g_tile[5].u_tile/in_valid``,
hold -1.29 ps at ``g_tile[3].u_tile/out_wsum[7]``. The first TT runs failed
because the build had no typical view of the tile yet (``FAIL
reference_register: build/juliet_cpe/tile/cpe_tile_typ.lib is missing or
empty``), and passed once it was written.
