==================================================
012 Global route capacity of the tile and its gate
==================================================

In run 011 the tile's first global route ended with three M6 edges one
track over the adjusted capacity, and the incremental routes of the repairs
after it reported three and four edges (GRT-9010, "all have free tracks").
The gate ahead of detailed routing had been changed to let such an overflow
through. Detailed routing then ended with no violation. This run finds the
cause, sets the router's capacity per layer from the routed tile, and
returns the gate to stopping on any overflow.

Cause
=====

The congestion reports named edges near the centre of the tile and at x =
41 to 47 um, y = 17 to 27 um, in the horizontal direction, with the
feedthrough nets (``e_in``, ``w_thru``), result bits and clock leaves among
their nets. The final congestion table put the whole overflow on M6, which
carries the feedthroughs, the M6 straps (the tile's supply pins) and the
side pins, and no cell pin. The stock flow reduces every layer's capacity
by a quarter for pin access. On M6 that reserve is not needed, while the
layer is the fullest of the tile.

The routed tile of run 011 was measured for the track use of its signal
wires in windows of 1.62 um (six rows), with the share of the layer's
tracks that the wires fill in each window.

=====  =======  ===========  ===========  ====
Layer  Pitch    Most used    99th %ile    Mean
=====  =======  ===========  ===========  ====
M2     36 nm    42%          36%          18%
M3     36 nm    64%          53%          23%
M4     48 nm    71%          63%          33%
M5     48 nm    59%          44%          10%
M6     64 nm    87%          76%          40%
=====  =======  ===========  ===========  ====

Detailed routing filled up to 87% of the M6 tracks, which with the straps
is nearly every track of the window, and left no violation. The global
router, holding M6 to three quarters of its free tracks, marked it full.

Steps
=====

Each step ran the tile from the floorplan through global routing (the
capacity is set ahead of global routing only, so placement did not change
except where the grid changed). The first column of results is the first
route's total overflow, the second the edges that the incremental routes
of the repairs left over capacity, in order.

===============================================  ==============  ============
Change                                           First route     Repairs
===============================================  ==============  ============
Run 011 (stock reduction of 0.25 everywhere)     3 (M6)          3, 4
M5 pins without their own-track block            0               none
M5 straps every 4.05 um, without the block       9 (M2 1, M4 8)  9, 3, 3
M6 reduced by 0.10                               1 (M2)          1, 1
M2 and M3 reduced by 0.20 as well                0               1, 1
M4 reduced by 0.20 as well                       1 (M2)          1
M2 reduced by 0.15 (kept)                        0               none
===============================================  ==============  ============

The two changes that record 011 left untried moved the overflow by a track
or two either way, which is the size of the noise between placements, and
neither touches M6. The own-track block costs M5, the least used layer
(18%), nothing that the router needs. The M5 straps every 4.05 um instead of
2.7 um raised the tile's drop to 0.252% on VDD and 0.296% on VSS (sign-off
``ir``, against 0.18% at 2.7 um and the share of 0.4%) and did not clear
the overflow. Both were therefore left as built in run 011, and the grid
keeps its M5 sets every 2.7 um.

The reductions kept are 0.15 on M2, 0.20 on M3 and M4, 0.25 on M5 and 0.10
on M6 (``flow/vxu_tile/grt_layers.tcl``). Each leaves the layer's capacity
above its most used window in the routed tile.

Gate
====

The gate now reads the first route's total and every GRT-9010 line after
it, and stops when any of them is not zero or when the totals are missing.
The log excerpt of run 011 (``tests/cases/grt_gate``) is refused in CI:

.. code-block:: text

   global route: 10 gcell edges over capacity

Result
======

With the kept settings the tile's first route and all its incremental
routes ended with no overflow, and detailed routing with no violation
(DRT-0199, 0). The routed tile reads setup +29.2 ps at SS and hold +2.9 ps
at FF before its hold ECO (sign-off ``slack``). After the ECO the tile
passed the full sign-off (``SIGNOFF PASS vxu_tile``): setup +29.2 ps, hold
+7.4 ps, 27,491 placed cells, 13.34 mW and a drop of 0.178% on VDD and
0.166% on VSS, against +37.2 ps, +5.4 ps, 27,481, 13.32 mW and 0.18% in run
011.
