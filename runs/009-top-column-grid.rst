===================================
009 Top: column grid and sign-off
===================================

Run 008 passed sign-off's slack, electrical, clocks, routing, LVS and grid
checks, and failed the drop check by far.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1091 s
     fail drop/VDD: 14.881 % (at most 2), 93.7 mV at wire25352 (9.828, 382.59)
     fail drop/VSS: 14.797 % (at most 2), 93.2 mV at wire25374 (9.828, 385.02)

The drop lay in both stream columns, about 6% along their whole height and
15% at their north end. The columns have no M6 beside the tiles, so that
the stream pins on M4 and M6 stay free, and the M7 mesh can reach their M5
straps only through the M6 sets of the channels, about 46 um apart. Beside
tile 7 a column is fed from the channel below it alone.

Fix
===

Each column got four more M5 sets of 0.312 um straps at a 2.7 um pitch,
between the two sets of the top's own 5.4 um pattern. The top still routed
with no marker and no overflow.

The table below compares the two grids (sign-off drop at SS, with the bump
footprints as sources).

==========================  ============  ============
Figure                      Run 008       Run 009
==========================  ============  ============
Drop VDD, worst (%)         14.9          3.3
Drop VSS, worst (%)         14.8          4.4
Drop, columns elsewhere     about 6       1.3 to 1.9
Setup WNS, SS (ps)          +116.5        +98.6
Hold WNS, FF (ps)           +6.7          +5.4
Router markers              0             0
==========================  ============  ============

The north ends still exceed the 2% budget. An M6 set in a strip of 1.35 um
above tile 7 was tried on a copy of the flow, outside the committed files.
It routed clean and brought the worst drop to 2.35% on VDD (at 8.37, 368.01)
and 2.16% on VSS (at 9.94, 276.48), still over the budget, and the die would
grow by the strip. It was not taken into the flow. The columns need M6 or
wider M5 beside the tiles, which the stream pins on M6 now forbid.

Clock tree
==========

The table below gives the clock arrival of the routed top at SS, from the
extracted layout (``make clock-report-top``). A tile's own flops lie behind
its clock pin by the view's 171 to 232 ps.

============================  ============  ============
Group                         Min (ps)      Max (ps)
============================  ============  ============
Tile clock pins               240.7         245.1
Tile flops, from the views    412           477
West column registers         426.9         435.8
East column registers         423.6         429.9
Dispatch registers            438 (mean)    448.8
Register file (axi_clk)       155 (mean)    165.4
============================  ============  ============

The top's share of insertion is 241 to 245 ps against 330 ps, and the
tile's is up to 232 ps against 220 ps, for 477 ps in all against 600 ps.
The column registers lie within 12 ps of each other. The register file on
``axi_clk`` is not padded to the insertion of ``clk`` (DR-7): the paths
between the two clocks met setup and hold without it.

Sign-off
========

The full sign-off of run 009 was stopped in its DRC, about 36 minutes in,
once run 010 had replaced the layout. Every check it finished passed except
two.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 765 s
   FAIL  lvs          6 of 7 items passed, 824 s
           fail shorts: 1 shorts: _08345_ to net7198
   PASS  routing      6 of 6 items passed, 2133 s

The drop check was open on its pending rows. The short is the subject of
record 010. DRC, mutants, gate-level simulation, power, clocks and levels
were not reached.
