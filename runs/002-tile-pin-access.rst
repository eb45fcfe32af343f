=====================================
002 Tile detailed route: pin access
=====================================

Run 002 took the tile with the LVT tree through global routing without
overflow (setup +18.6 ps, hold +2.8 ps at global route), and the detailed
router stopped before its first pass.

.. code-block:: text

   [WARNING DRT-0074] No access point for PIN/w_res[11].
   [ERROR DRT-0073] No access point for PIN/e_in[101]. 14 pins have none.

All 14 pins are M6 pins on the west edge. Each lay within 0.12 um below the
nominal offset of an M6 strap set, where the pin placer saw 0.06 um of free
metal. The routed grid shows why: the grid puts the centre of a set's first
strap at the offset (VDD centred at 34.0 um, VSS at 34.384 um), and the pin
placer took the offset for the lower edge. Those pins sat on the VDD strap.

Fix
===

The strap test of the pin placement now takes the offset as the strap centre,
at both levels, and keeps 0.1 um of clearance to an M6 set. A first attempt
that only widened the clearance to 0.2 um routed, but left one M6 spacing
marker between e_in[100] and the VSS strap above it, which the corrected test
removes. The pins move by a few tracks at most, so the order along the edges
is unchanged.
