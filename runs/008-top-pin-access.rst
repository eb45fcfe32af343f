==========================================
008 Top: pin access, tile tracks and route
==========================================

Run 008 took the top from the floorplan to GDS on the views of run 007. It
routed with no marker and met setup and hold in sign-off's slack check. The
whole flow took under 6 minutes on 4 threads.

Pin access
==========

Run 006 stopped in the router's pin access with 1,278 tile pins without an
access point. Pin access was tried on the top's floorplan with the tile LEF
changed one layer at a time. Without the M5 obstructions every pin had
access, and without M3 or M4 most had. The cause was the cut that
``open_pins.py`` makes around each pin.

- The cut left 0.05 um beside a pin, but the obstructions are wide shapes,
  and the kit asks 0.072 um between a wire and a shape wider than 0.025 um
  on M4 and M5. The cut is now 0.08 um.
- The script wrote the new rectangles with four significant digits, so every
  edge beyond x = 100 um was moved to the nearest 0.1 um, over some pins
  (``scan_en``, ``scan_out[2]``). It now writes whole nanometres.

The table below gives the pins without access at the planned tile spots and
at the spots on the tracks.

===============================  ==============  ===============
LEF                              Planned spots   Spots on tracks
===============================  ==============  ===============
Run 006 (cut 0.05 um)            1,278           1,352
Cut 0.08 um, rounded edges       18              16
Cut 0.08 um, whole nanometres    not tried       0
===============================  ==============  ===============

The wider cut exposes the neighbouring pins' own wires next to 386 of the
759 pins. The router keeps its spacing to the pins and obstructions, so an
access wire stays inside the pin's track, and sign-off's DRC of the merged
GDS is the check on it.

Tile origins
============

Each tile copy is now placed by ``macros.tcl`` from a query of the top's
track patterns and the tile's pin offsets. The upright tiles sit with their
M4 and M6 pins exactly on the top's tracks. A mirrored tile cannot have both,
because its M4 and M6 conditions differ by 8 nm modulo 16 nm, so its M4 pins
are put on the tracks and its M6 pins 8 nm off.

With the M6 pins off the tracks the router left about 9,000 markers, all at
the west and east edges of the mirrored tiles. Each mirrored row now gets an
M6 track pattern of its own through its pins (608 tracks over the tile's
height). The markers then fell to about 2,000, all at tile 4, whose pins lay
8 nm above the main tracks while those of tiles 0, 2 and 6 lay 8 nm below.
Tile 4 was moved to the same side, and the route ended clean.

The table below gives the tile spots of the final run.

======  ======  ===========  ==========  ============  ============
Tile    Orient  Bottom (um)  From plan   M4 off (nm)   M6 off (nm)
======  ======  ===========  ==========  ============  ============
0       MX      27.000       0           0             8
1       R0      73.920       -60 nm      0             0
2       MX      118.200      -60 nm      0             8
3       R0      165.312      +72 nm      0             0
4       MX      209.592      +72 nm      0             8
5       R0      256.512      +12 nm      0             0
6       MX      300.792      +12 nm      0             8
7       R0      347.712      -48 nm      0             0
======  ======  ===========  ==========  ============  ============

The channels measure 8.04 to 8.23 um and 5.35 to 5.40 um.

Clock tree and hold
===================

The tree builder balances the tiles' clock pins against the top's registers
with the insertion of the tile's view (run 007, with wires). The column
registers then lie within 5 ps of each other and of the tiles' own flops.
The hold misses of run 006 were not skew. The port budgets count from the
mean register, and at about 450 ps of insertion the 5% derates part the
mean register's early arrival from the capturing register's late one by
about 45 ps, which a stream input with only its input buffer cannot cover.

.. code-block:: text

   Startpoint: stream_w_in[59] (input port clocked by clk)
   Endpoint: u_east_column.arrive[59]$_DFF_P_
     415.8  clock network delay (propagated)   (reference register, early)
     478.7  clock network delay (propagated)   (capturing register, late)
     -55.2  slack (VIOLATED)

Hold repair with plain buffers stopped at its buffer limit. The top's repair
after the tree now frees the platform's delay cells (HB2 to HB4) for hold
alone, and 4,407 of them met hold at the tree with a margin of 5 ps.

Results
=======

The table below compares the runs (flow figures at the tree and global
route, sign-off figures for the routed layout).

==========================  ============  ===================
Figure                      Run 006       Run 008
==========================  ============  ===================
Pins without access         1,278         0
Hold at the tree (ps)       -81.8         +4.7
Hold buffers                5,853 (stop)  4,407
Overflow                    n/a           0
Router markers              n/a           0
Setup, sign-off SS (ps)     n/a           +116.5
Hold, sign-off SS (ps)      n/a           +32.6
Hold, sign-off FF (ps)      n/a           +6.7
==========================  ============  ===================

The flow's own extraction of the final layout read a hold slack of -22.5 ps
at FF on the tiles' ``scan_in`` pins, where sign-off read +6.7 ps at its
worst end, as for the tile (record 003). No ECO was needed.
