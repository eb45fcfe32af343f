=================================================
006 Top: tile abstract and the top's clock tree
=================================================

The first top run on the routed tile's views placed and built its tree, then
stopped in the pin access ahead of global routing.

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[1\].u_tile/e_thru[1] (vxu_tile).
                    2832 pins have none

The tile's LEF had been written with whole layers blocked, and the
obstruction of M1 to M6 covered every signal pin. Written instead from the
tile's own shapes (grown until they merge), the LEF still left 512 pins shut
in, all of them M4 pins on the stream edges, because the grown M4 shapes
merged the edge column of pins into one obstruction (for ``e_in[10]``, an M4
rectangle from 29.3 to 38.6 um over the whole pin depth of 0.084 um).

Fix
===

The LEF is written from the tile's shapes, and a short script
(``flow/vxu_tile/open_pins.py``) then cuts each signal pin, widened by 0.05 um
across the edge, out of the obstructions on its layer. It cut 16 merged
obstructions around 759 pins.

Clock tree
==========

The top's tree was built by the stock tree builder with the tiles' clock pins
as sinks whose insertion comes from the tile's Liberty (163 to 201 ps at SS,
``max_clock_tree_path``). The plan's own trunk on M7 and the binary tree to
the control channels were not built in this pass. The tree builder's report
at the first build, by the flow's estimates:

.. code-block:: text

   [INFO CTS-0901]  Latency 299.0 - 486.4 ps, skew 187.4 ps, largest slew at a register 55.0 ps
   [INFO CTS-0901]  Latency 157.2 - 178.7 ps, skew 21.5 ps (axi_clk)
   [WARNING CTS-0928] By the timer the registers of clk lie 118.3 ps apart

Hold repair after the tree stopped at its buffer limit (5,853 hold buffers),
with 2,333 endpoints missing hold, mostly the stream column registers that
take the stream inputs, whose clock arrives about 50 ps after the mean that
the port budgets count from.
