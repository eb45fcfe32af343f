==============================
004 Tile: hold margin of 20 ps
==============================

Run 004 raised the hold margin of the tile's repair from 10 to 20 ps, to
leave room for flat timing at the top, with the corrected pin placement and
the scan port buffers. The repair after the tree then inserted 3,371 hold
buffers, most of them between neighbouring flops of the scan chains, which
the repair times with scan_en free. Global routing could not clear the last
track.

.. code-block:: text

   [INFO RSZ-0032] Inserted 3371 hold buffers.
   Total           756136        280209           37.06%             1 /  0 /  1

The table below compares the runs at global route (flow estimates).

==========================  ============  ============
Figure                      Run 003       Run 004
==========================  ============  ============
Hold margin (ps)            10            20
Repair buffers              2,436         4,545
Cell area (um2)             3,841         4,008
Setup WNS (ps)              +23.0         +20.7
Hold WNS (ps)               +5.7          +17.1
Overflow (tracks)           0             1
==========================  ============  ============

Fix
===

The margin is back at 10 ps, which gave 2.7 ps of hold at FF in sign-off
with no overflow. Flat timing at the top is not part of sign-off, and the
tile's port paths are the ones to watch there.
