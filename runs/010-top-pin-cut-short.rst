====================================
010 Top: a short through the pin cut
====================================

The full sign-off of run 009 failed LVS on one short between two pins of
tile 6, both on the west edge.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 824 s
           fail shorts: 1 shorts: _08345_ to net7198

``_08345_`` is the top's net on ``w_thru[104]`` of tile 6 and ``net7198`` the
one on ``e_in[102]``. Inside the tile, the wire of ``e_in[102]`` runs inwards
on M4 from x = 0.048 um, 24 nm beside the pin row of the other pins. The cut
of 0.08 um that ``open_pins.py`` makes beside each pin (record 008) removed
that wire's obstruction too, and the top's router put the access wire of
``w_thru[104]`` over it. A count over the tile's wires had found other nets'
metal inside the cuts of 386 of the 759 pins.

Fix
===

``abstract.tcl`` now lists every signal wire and via on M4 to M6 within
0.3 um of the tile's edges, with its net. ``open_pins.py`` puts each other
net's shape inside a pin's cut back as an obstruction, 496 of them. Every
tile pin still had an access point on the top's floorplan.

.. code-block:: text

   open_pins: 16 obstructions cut around 759 pins, 496 wires of other nets given back
   #access points         = 27724

The top was then built again on that LEF, as run 010, which routed with no
marker and no overflow in about 6 minutes.

Results
=======

There was no time left for a full sign-off of run 010. Its slack,
electrical, LVS, routing, grid, macros and drop checks were run, and the
table below compares them with run 009.

==========================  ============  ==============
Figure                      Run 009       Run 010
==========================  ============  ==============
Setup WNS, SS (ps)          +98.6         +74.9
Hold WNS, FF (ps)           +5.4          +8.8
LVS shorts                  1             0
Routing rule markers        0             152
Drop VDD, worst (%)         3.3           4.1
Drop VSS, worst (%)         4.4           4.5
Cell area (um2)             4,883         5,001
==========================  ============  ==============

The routing check now sees the neighbours' wires, and finds the top's access
wires too close to them.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 796 s
     fail rules/Lef58EolKeepOut/M4: 16 ..., _05820_ and inst:g_tile[0].u_tile at 170.716 64.812 um
     fail rules/Lef58EolKeepOut/M5: 136 ..., _09240_ and inst:g_tile[0].u_tile at 96.768 65.796 um

The markers repeat at the same pins of every tile, 15 to 18 at the control
edge on M5 and 2 at the east edge on M4. The router does not hold its wires
to the kit's end-of-line keepout against a block's obstructions, so they
are not seen before sign-off. Run 009 had the same access wires beside the
same neighbours, unseen by the routing check because its LEF left those
wires out. The markers, the drop of record 009 and the unchecked DRC are open.
