==================================
003 Tile: first routed layout
==================================

With the M6 pin clearance widened to 0.2 um, the tile went from the repaired
placement to GDS in 2.5 minutes on 8 threads. Global routing ended without
overflow, and the router left one marker.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:e_in[100] net:VSS
       bbox = (0.0830, 6.8160) - (0.1420, 6.8560) on Layer M6

That marker led to the strap model of the pin placement (record 002). The
slack and electrical checks of sign-off were run on this layout:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 140 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
                scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  slack        30 of 30 items passed, 140 s
   figures: period_ns=0.909 setup_slack_ns=0.036136 hold_slack_ns=0.002712

The worst hold path runs from ``w_in[46]`` to ``west_word_q[46]``, whose clock
arrives 18 ps after the reference register. Its 2.7 ps at FF is below the 4 to
6 ps that flat timing at the top is expected to take from a tile path.

The flow's own extracted report of this layout read a hold slack of -27.8 ps
and an insertion of 117 to 185 ps at SS, against sign-off's pass. Figures in
the run table are therefore taken from sign-off wherever it was run.

Fix
===

- The scan ports were tied off before stitching, so the port buffering left
  them bare. Stitching now puts a BUFx4 between the last flop of each chain and
  its ``scan_out`` port where no buffer stands.
- The hold margin of the tile's repair is 20 ps, up from 10.
- The strap test of the pin placement was corrected (record 002).
