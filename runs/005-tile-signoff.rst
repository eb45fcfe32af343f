===============================
005 Tile: routed and signed off
===============================

Run 005 took the tile from the repaired placement to GDS with the corrected
pin placement, the scan port buffers and a hold margin of 10 ps. Global
routing ended without overflow and the router left no marker. The whole run
took about 6 minutes on 8 threads.

The full sign-off run followed. Its slack check failed on one endpoint:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 862 s
     fail hold/func/FF: -0.000696 ns (at least 0), e_in[11] to
          g_lane[0].u_lane.east_word_q[11]$_DFF_P_/D; 1 of 9026 endpoints miss
     fail hold/shift/FF: the same path
   PASS  electrical   13 of 13 items passed, 861 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 161 s

The path is a stream input to its operand register, whose clock arrives
after the reference register of the port budgets. Setup met at every corner,
with 31.4 ps to spare at SS.

The tile's timing view gives an insertion of 163 to 201 ps at SS from the
clock pin (``max_clock_tree_path``), inside the 220 ps share. The tree
builder's own estimate had been 233 to 245 ps (record 001), so the flow's
estimates of the clock wires are pessimistic by about 60 ps here.

Fix
===

The ECO stage (``make eco-tile``, ``flow/vxu_tile/eco.tcl``) reads the routed
database, puts a BUFx2 in front of the failing data pin, legalizes, routes
incrementally, fills and writes ``build/vxu_tile/eco/final.def``. It ran in
40 s with no router marker. Its GDS and a new sign-off run were not reached,
so the item stands in ``signoff/pending``.
