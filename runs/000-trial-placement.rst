==================================
000 Trial placement of both levels
==================================

The first full-size netlists were placed on their designed floorplans at
909 ps with scan flops, clock gates, 5% OCV derates and the uncertainty in
place. The tile came from 24,618 synthesized cells with two ALUs per lane,
the top from 14,987 cells of its own around the eight tile abstracts.

Tile
====

The tile outline was first sized for 164 rows from the plan's estimate. With
two ALUs the cells filled 86.9% of a 100-row trial, so the height was set in
whole rows to 144 (160.0 x 38.88 um), which gave 60.5% at the first
placement. Global routing estimated no overflow, with M4 at 55% and M6 at
60%.

.. code-block:: text

   slack  +29.5  g_lane[0]...u_fma.shift_q[0] -> leading_zeros_q[1]
   slack  +33.7  g_lane[0]...u_fma.shift_q[0] -> leading_zeros_q[0]
   slack  +33.8  g_lane[1].g_alu[1]...magnitude_q[11] -> result[10]

The FP32 add stage (alignment shift, add and leading-zero count) is the
tightest, as the plan expected. The boundary paths kept a wide margin:
feedthroughs +105 ps, results +156 ps and control inputs +165 ps.

Top
===

The first placement missed badly on the broadcast from dispatch to the far
tiles, which the placer had repeated with small buffers:

.. code-block:: text

   slack  -458.7  u_dispatch.tile_valid[7] -> g_tile[7].u_tile/instr_valid
   slack  -366.7  u_dispatch.tile_valid[6] -> g_tile[6].u_tile/instr_valid
   slack  -301.8  u_dispatch.tile_instr[8] -> g_tile[7].u_tile/instr[8]

Three causes were found in the reports and the picture. The stock 10 um
macro halo closed the channels and the stream columns to the placer (93.6%
utilization, 32,444 inserted buffers). Region fences for the columns and the
south strip were exclusive, so the port buffers had no legal place. The
top's scan chains ran across the whole strip, and ``scan_out[35]`` missed by
548 ps. The halo was cut to 0.54 x 0.27 um, the fences were removed (the
column and strip logic still lands where planned), the core chains were cut
into eight slices from the west, and the placement timing repair was added.

Results
=======

The figures before and after the repair are compared below (SS, ps).

=====  ==================  ======  =========  =====
Level  Stage               WNS     TNS        Hold
=====  ==================  ======  =========  =====
tile   first placement     +29.5   0          -6.1
tile   after repair        +36.4   0          +19.0
top    first placement     -458.7  -13,860    +0.8
top    after repair        +69.1   0          +18.9
=====  ==================  ======  =========  =====

Both levels are within 5% of the period at placement. The worst path left
at the top is the idle counter of tile 5 (+69.1 ps). Hold at placement is
judged with ideal clocks and says little until the tree is built.
