=========================================
017 Power and area recovery, release 1.1
=========================================

Record 016 measured where the power and the placed cells of release 1.0 go.
This run changes the layout at the causes that it named, judges each change
at the clock tree or global route stage, and signs off the power of the
layouts that were kept. The function, the outline, the pins and the
constraints are unchanged. Slack and power at a stage are the flow's own
figures (``build/LEVEL/reports``, power at SS with the flow's default
activity, which ranks changes but is not the sign-off figure). Sign-off
figures come from ``signoff run --only slack,electrical,power`` on the ECO
layout at the sustained workload. Each tile figure counts eight times in
the block.

Hold cells
==========

The platform's pattern ``*xp*`` in the cells not to use also bars the delay
cells (HB1xp67 to HB4xp67). The hold repairs after the tree and on global
routes now free the RVT delay cells while they run and bar them again at
once (``flow/vxu_tile/hold_repair.tcl``). The flow's repair on global routes
calls one repair for setup and hold, so the hook ahead of global routing
splits it and runs the hold half with the delay cells.

The log of the first top built that way showed the larger cause. The hold
repair on global routes found two ends under the margin of 5 ps and then
inserted 5,436 cells in 21 passes, with the worst hold slack at +8.0 ps
throughout:

::

    repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -hold -verbose
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    ...
        final |      57 |    5436 |            0 |    +0.6% |   8.014 |   0.000 | u_west_column.arrive\[138\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5436 hold buffers.

The layout tool keeps slack in hand at ends that already meet the margin.
Release 1.0 did the same (3,394 cells at the top's global route for one end
under the margin). The project's hold repairs now keep nothing in hand
beyond the margin (an option of the layout tool, set in ``tools/``), and the
routed hold ECO pads whatever sign-off's parasitics put under its margin.

Cells not to use
================

The flow's timing repair after placement reads no list of cells not to use.
In release 1.0 it sized the top's 2,184 input port buffers down to HB1xp67
and placed 6,484 fractional-drive cells (NAND2xp5, INVxp33 and the like) in
the tile, which is 25% of its cells, although the platform bars them. Both
layouts routed without a marker and signed off. The list is now applied at
that repair too (``flow/vxu_tile/place_repair.tcl``). With the platform's
list applied there, the tile at global route grew by 35 um2 and by 1.0 mW of
estimated power, since the small cells were gone. The list now bars only
the delay cells of the ``*xp*`` cells, so that repair and power recovery may
use the fractional-drive logic cells at every stage, as release 1.0 did at
placement.

Power recovery
==============

After the tree, setup repair is followed by power recovery
(``repair_timing -recover_power``) with a floor of 40 ps, and hold repair
comes last. At the tile, whose worst slack at the tree was 27.6 ps, the step
first sped cells up towards the floor: it resized 2,140 cells (464 up, 68
down, 1,608 by threshold voltage), and at global route the tile had 8.77%
SLVT cells against 6.43% without the step (release 1.0: 7.87%), more leakage
and no less estimated power. A floor of 20 ps behaved alike (493 up, 57
down). The tile therefore runs no recovery. At the top the step resized
1,297 cells (437 down) and cut the SLVT share at global route from 2.36% to
0.75% and the estimated leakage by a third, for setup slack at global route
of +21.5 ps against +99.0 ps without it, so the top keeps it. Leakage is
1.4% of the block's power at SS, so threshold voltage recovers little here.

Port buffers
============

Record 016 found the tile's stream port buffers up to 144 um inside the
tile from their pins. The top then saw input pins of 9 to 22 fF and slow
output edges, and added 1,579 buffers in timing-driven placement at the
tiles' input pins and 1,953 long-wire repeaters at their output pins. After
global placement each tile port buffer is now moved to its pin and
legalized with the other cells (``flow/vxu_tile/port_buffers.tcl``). The
wire from the pin to the logic is then driven inside the tile, so the
tile's own power rises by 0.17 mW, and the top loses those repeaters.

The top's ports were first left without buffers (``DONT_BUFFER_PORTS``),
since most stream pins have their column register beside them. Sign-off's
electrical check asks for a buffer at every port that switches, and failed
58 ports (``instr_data`` and others) whose first cell is logic; the stream
ports passed only because a hold cell happened to stand there. The top's
ports are buffered again, with the smallest RVT buffer (BUFx2).

Rebuffering in timing-driven placement
======================================

Timing-driven placement was run without keeping its trial repairs
(``GPL_KEEP_OVERFLOW = 0``). Its rebuffering at the top fell from 4,257 to
2,470 cells, but the slew repair after placement added 2,109 cells more, so
the nets needed the buffers for slew, not for timing. The change was not
kept. Most of that rebuffering went with the tile's port buffers.

Placement regions by lane
=========================

Specification section 7.1 plans one half of the tile per lane. Lane
regions (inclusive groups of the cells that each lane's registers and
result ports reach) were tried at placement in three arrangements against
the release tile, measured at the placement repair on the same script.

======================================  =========  ==========  ==========  ==========
Figure at placement                     Release    Columns     Centre      Rows
======================================  =========  ==========  ==========  ==========
Signal wire length, HPWL (um)           136,115    170,720     140,644     171,292
Global route length (um)                204,742    250,514     207,347     246,333
Global route overflow                   1          9,610       0           23
Setup slack at SS (ps)                  +45.8      +37.0       +38.8       +37.5
Cells                                   25,899     25,703      25,665      26,120
======================================  =========  ==========  ==========  ==========

"Columns" puts lane 0 west, the coefficient table in a middle column and
lane 1 east. Every table bit feeds both activations, so about 2,000 wires
crossed the table's column and global routing overflowed there. "Centre"
fences each lane's unpack, ALUs and registers at its end and leaves the
table and both activations free in the middle. It came closest, with 3.3%
more wire length and 7 ps less slack. "Rows" puts each lane along the
stream edges in the pin order, which stretched each unit into a strip of
12 um. Each lane takes its operands from both stream edges and loads both
result words, so no arrangement shortens the lanes' stream wires. No
regions were kept (design review, DR-18).

Flop sizes
==========

The repairs split the loads of registers that drive 15 to 18 gates, since
the list bars every scan flop and the registers cannot be sized up. With
SDFHx2 to SDFHx4 allowed to repair, the tile at global route had 167 more
cells and 0.1 mW less estimated power, and the top 0.2 mW more. The change
was not kept.

Results
=======

The tile's figures at global route are listed below. Power is the flow's
estimate at SS with its default activity.

==========================================  ========  ========  ========  ========  ========
Figure                                      1.0       A         B         C         D
==========================================  ========  ========  ========  ========  ========
Placed cells                                27,490    26,830    27,137    26,895    26,886
Cell area (um2)                             3,816.0   3,850.9   3,772.5   3,765.2   3,772.5
Hold cells, tree and global route           1,357     1,329     1,232     770       n/a
SLVT share of cells                         7.87%     n/a       n/a       8.77%     6.43%
Setup slack (ps)                            +19.4     +20.5     +18.5     +19.3     +19.9
Hold slack (ps)                             +8.3      +7.6      +5.1      +7.2      +6.8
Power, estimated (mW)                       18.1      19.1      18.0      17.9      17.9
==========================================  ========  ========  ========  ========  ========

Column A has the delay cells for hold, no slack in hand and power recovery,
with the platform's list applied after placement. B allows the
fractional-drive cells, C adds the port buffers at their pins, and D is C
without power recovery, which is the layout kept.

The top's figures at global route are listed below, on the release tile's
views up to column T6 and on those of tile B or C after it. The hold cells are
those of the final database at that stage.

========================================  ======  ======  ======  ======  ======  ======  ======
Figure                                    1.0     T2      T3      T4      T6      T9      Kept
========================================  ======  ======  ======  ======  ======  ======  ======
Port buffers                              yes     yes     none    none    none    none    BUFx2
Placement keeps trial repairs             yes     no      no      yes     yes     yes     yes
Fractional-drive cells allowed            no      no      no      no      yes     yes     yes
Placed cells                              35,063  32,065  30,212  31,274  30,913  30,956  28,403
Cell area (um2)                           4,837   4,632   4,496   4,561   4,509   4,535   4,025
Hold cells                                7,908   4,554   6,963   6,619   6,434   n/a     4,374
Rebuffering in placement                  4,257   2,470   2,049   5,573   5,612   n/a     3,555
Slew repair                               745     2,854   3,095   1,114   849     n/a     475
Setup slack (ps)                          +101.1  +52.6   +5.1    +30.6   +23.5   +26.9   +21.5
Hold slack (ps)                           +9.2    +5.1    +2.3    +5.0    +4.8    +4.4    +4.8
Power, estimated (mW)                     13.7    14.0    13.4    13.5    13.4    14.0    12.4
========================================  ======  ======  ======  ======  ======  ======  ======

Every column after 1.0 has the delay cells for hold and no slack in hand.
T9 is T6 on tile B's views, and its ECO layout is the one whose ports
failed the electrical check. The kept column has tile C's views and the
BUFx2 port buffers; on tile D's views the same settings gave 28,786 cells
at global route.

Sign-off
========

The power of the layouts, from sign-off's power check on the ECO layouts,
is listed below. C is the top built on tile C's views, and D the top built
on tile D's views with the hold ECO below.

==================================  =========  =========  =========  =========
Figure                              1.0        T9, B      C          D
==================================  =========  =========  =========  =========
Tile power (mW)                     13.342     13.266     13.435     13.353
Top's own power (mW)                21.011     20.033     16.060     16.082
Block power, 8 tiles and top (mW)   127.745    126.161    123.539    122.906
Tile setup at SS (ps)               +29.2      +26.7      +33.6      +28.0
Tile hold at FF (ps)                +7.4       +7.9       +7.4       +7.4
Top setup at SS (ps)                +119.2     +40.6      +32.6      +51.4
Top hold at FF (ps)                 +6.3       +5.0       +5.1       +5.1
Top's electrical check              pass       fail       pass       pass
Placed cells, tile                  27,491     27,158     26,895     26,886
Placed cells, top                   35,063     31,119     28,642     29,064
Placed cells, block                 255,001    248,383    243,802    244,152
==================================  =========  =========  =========  =========

The first routing check of layout D failed 16 end-of-line markers on M6,
one in each tile, where the top's wire ends on the tile's corner pin
``w_thru[0]``:

::

    FAIL  routing      5 of 6 items passed, 407 s
          fail rules/Lef58EolKeepOut/M6: 16 in .../routing/violations.txt: _05889_ and inst:g_tile[0].u_tile at 10.870 27.448 um, ...

With the port buffers beside the pins, the tile's own M6 wires came up to
the edge beside that pin. The first fix kept the M6 tracks beside the
tile's pins free for 0.3 um past each pin from the floorplan on, and cut
the abstract's obstructions as far, as on M4 and M5. The top's extraction
then stopped on 285 nets that touched metal of another net
(``RCX-0577``): the top's router had run wires into the cut, where the
tile's own wires of the pins' nets lie. The blockages set at the floorplan
had also moved the tile's placement, and the tile came out with 310 more
cells. The abstract is therefore cut as before, and the M6 keepout is set
ahead of global routing only (``flow/vxu_tile/global_route.tcl``), so that
the placement is that of layout D. The tile then had 26,901 cells at global
route (D: 26,886), but the top's routing check still failed the same 16
markers. The tile's wire of ``w_thru[0]`` left the pin by a via 0.012 um
past the pin's end (DEF: ``NEW M6 ( 16 38416 ) ( 60 * )`` and ``VIA56`` at
x = 0.060 um), since the pin's buffer now stands 1.7 um away, and the
top's line end on the pin saw that via. M5 is now also kept free under each
M6 side pin to 0.1 um past it, so that the wire leaves the pin along M6
(the same net then drops at x = 0.492 um), and the top's routing check
passed. The M6 keepout beside the pins stays, although it did not remove
the markers by itself; a layout without it was not built.

Without slack kept in hand, the tile's hold margin of 10 ps left more than
the release needs, so it is 8 ps. With both changes the tile has 26,842
cells (F, with the M5 keepout and a margin of 10 ps: 27,071), hold +6.4 ps
and setup +15.0 ps. A setup margin of 20 ps gave +41.3 ps of setup at 27,050
cells (record 018). The layouts with these changes are those of record 018.

The top's hold ECO first padded every end under 5 ps on sign-off's
parasitics of the routed top, as in release 1.0, and the top then read
+4.6 ps at FF on ``s_axi_wdata[28]`` into a register-file byte. The ECO
times the port budgets from the register nearest the mean clock arrival
that its own session picks, and sign-off from its own, and the two read
that end at least 2.4 ps apart: a margin of 7 ps still left it at +4.6 ps.
The ECO now pads every end under 7 ps in its own timing and every end that
sign-off's report of the routed layout puts under 7 ps (one more end here),
and the top reads +5.1 ps. That report lists sign-off's ten worst paths
only, so the added ends are limited to those; the ECO stops if it reads no
path from it. The margin of 7 ps is kept for the stream inputs, whose hold
reads about 4 ps worse in flat timing than at the top alone. The cause, two
sessions picking different reference registers for the port budgets, is
not removed: the reference comes from the sign-off command's own timing script.

The top's own classes of layout C, from ``make cell-breakdown``, are listed
below against release 1.0.

=============================================  =============  =============
Class                                          1.0 cells, mW  C cells, mW
=============================================  =============  =============
Registers                                      5,692, 7.413   5,692, 7.209
Combinational logic (synthesized)              9,099, 1.660   9,164, 1.390
Clock tree and clock gates                     648, 2.357     697, 2.449
Port buffers                                   4,269, 1.608   4,272, 2.172
Rebuffering in timing-driven placement         4,033, 3.368   3,078, 1.576
Long-wire repeaters, global route              1,953, 1.702   8, 0.009
Other design repair                            1,167, 0.680   533, 0.320
Setup repair                                   285, 0.069     576, 0.117
Hold cells and hold ECO                        7,908, 2.144   4,613, 0.808
=============================================  =============  =============

The top's port buffers draw more than in release 1.0, because the stream
outputs' BUFx2 cells now carry the hold of the paths from the column
registers that 1,075 hold cells took in release 1.0 (0.712 mW), and the
input buffers are no longer delay cells. Both stream directions together
draw less than before.

Full-load power
===============

Layout D draws 122.9 mW at SS on the sustained workload, and the layouts
of record 018 122.5 mW, against the release's goal of 121.0 mW, which is
1.3% short. The attempts were the hold and cell choices (126.2 mW, with the
top's electrical check failing), the tile's port buffers at its pins (123.5
mW), and the tile without power recovery (122.9 mW), with flop sizes judged
at global route. The tile draws 13.3 mW, of which the registers take 44% and the clock tree 14% in record
016. Those are clocked every cycle under full load, and no layout change
reaches them. The tile's output budget of 4 fF is also counted in the
tile's power while the top counts the real wire on the same nets. The top's
real loads on the tiles' outputs were read from sign-off's parasitics: 0.76
fF of wire on average and 3.06 fF at most, so the budget stands. The goal
is listed in ``signoff/pending`` with this figure.

Not checked
===========

Only the power, slack, electrical, placement, routing and clock checks
ran on the layouts of this record. The full sign-off of the layouts with
the M6 keepout is record 018. Glitch
power is left out by sign-off. The lane regions were judged at placement
alone. The power of each try at a stage is the flow's estimate with a
default activity, which does not follow the workload.
