====================================
013 The top's trunk and binary tree
====================================

Up to run 011 the top's clock was the tree builder's, balanced against the
tiles' views, rather than the trunk and binary tree of section 9 of the
specification, and ``axi_clk`` was not padded. This run builds the planned
structure in ``flow/vxu/clock_tree.tcl`` ahead of the tree builder and pads
its branches in ``flow/vxu/post_cts.tcl``. It is built on the tile of run
012.

Structure
=========

The script finds the tiles, their clock pins and their clock gates by
query, and derives the control and pair channels from the tile placements.
The trunk takes ``clk`` from the pin through one buffer in the strip and one
in each channel up to the middle pair channel (y = 206.8 um). Each half of
the binary tree crosses one control channel to its pair channel, which
feeds the two control channels beside it. Every buffer above the leaves is a
BUFx16f in a channel. The routed lengths below come from the clock report
(``make clock-report-top``) of the final layout.

==============  ===========  =========================================
Net             Length (um)  By layer (um)
==============  ===========  =========================================
clk_trunk_0     56.2         M7 55.6, M5 0.4
clk_trunk_1..3  46.4-47.0    M7 44.7, M6 1.1, M5 0.4-1.0
clk_trunk_4     95.1         M7 90.4, M6 3.6 (both halves)
clk_lower_0     47.0         M7 44.7
clk_upper_0     46.9         M7 44.6
clk_lower_1     97.0         M7 90.4, M6 5.1 (two leaves and the strip tap)
clk_upper_1     92.8         M7 90.2
clk_leaf_0..3   171.3-173.7  M6 or M4 about 170, along the channel
==============  ===========  =========================================

Each leaf drives its two tiles' clock gates, moved beside it, and a buffer
at each end of its channel in the stream columns. The tree builder builds
only below those buffers, the strip and ``axi_clk`` (its ``-clk_nets`` list,
149 nets with the clock gates' outputs).

Padding
=======

Each column branch is padded with BUFx4 cells ahead of its buffer until the
mean arrival of its 512 registers (late, at SS, on the flow's estimates)
matches its tiles' clock pins plus the middle of the tile view's clock tree
paths, and the last pad takes the size that comes nearest. The strip's and
``axi_clk``'s clock gates and free registers are padded the same way to the
columns' mean, each gate on its own, since the tree builder does not
balance gated branches against free ones below the listed nets.

Attempts
========

The structure was judged against the tree of run 011 at the clock tree
stage on the flow's estimates, and on the routed layout after the hold ECO
with sign-off and the own flat clock check.

1. The strip and ``axi_clk`` hung from the trunk's first buffer and from
   their own pin through padding chains of 11 to 15 BUFx4. The flow put
   every register of ``clk`` within 464 to 471 ps at the clock tree stage,
   but sign-off put the strip's registers 89 ps after the columns' mean
   (port skew at SS 88.8 ps against 45.5), and the flat check read a skew of
   104.1 ps and a port spread of 100.6 ps.
2. The strip then hung from a tap beside leaf 0, and ``axi_clk`` ran up the
   stack and back, so that both pass the same buffered M7 segments as the
   leaves. The flat check read 390.5 to 441.1 ps (skew 50.7) and a port
   spread of 39.8 ps, with the column registers 35 ps ahead of the tiles'
   registers (392.8 against 428.0 ps on average).
3. The column target was raised by those 35 ps. The flat check read 412.7
   to 442.0 ps, skew 29.3 ps and a port spread of 12.5 ps.

Sign-off's power check then refused the netlist of attempt 3: the script
had named each new net after its buffer, and a Verilog module cannot give a
net and an instance one name. The same clash had kept sign-off's timer from
reading the wires of every net of the structure (trunk, branches, leaves and
pads), so the flat figures of all three attempts, and sign-off's clock
figures of attempt 1, timed those nets without wires. That explains the
strip's 89 ps in attempt 1 (the columns' long trunk lost its wire delay, the
strip's short pads little) and the 35 ps of attempt 2. The nets now end in
``_out``. With every wire read, the build of attempt 3 gives the figures
below, and the 35 ps correction turns out larger than needed: the column
registers now stand 19 ps after the tiles' registers. It is left in the
signed-off layout and listed as open; without it the columns would stand
about 14 ps ahead of the tiles (estimate from the same figures).

Result
======

The figures of the signed-off build against run 011 are listed below. Flat
figures come from the own flat clock check at SS on sign-off's parasitics,
hold cells from the flow's logs, and slack from sign-off at SS (setup) and
FF (hold) on the routed top, whose ECO added no cell.

==================================  ============  ============
Figure                              Run 011       Run 013
==================================  ============  ============
``clk`` flops, flat (ps)            479 to 536    501 to 545
``clk`` skew, flat (ps)             56.8          44.2
Port registers from mean (ps)       43.7          27.0
Tiles' registers, mean (ps)         519           516
Column registers, mean (ps)         486           535
Strip registers, mean (ps)          501           532
``axi_clk`` flops, flat (ps)        153 to 173    507 to 540
Hold cells, clock tree stage        5,688         4,662
Hold cells, global route stage      4,238         3,961
Setup slack at SS (ps)              +73.3         +55.8
Hold slack at FF (ps)               +8.1          +6.4
==================================  ============  ============

The port-register spread meets the aim of 35 ps, and ``axi_clk``'s port
registers lie within 20.0 ps of their mean, 8 ps ahead of ``clk``'s. The
insertion to the tiles' clock pins is about 319 ps (the tiles' register mean
less the tile's own 197 ps), against the plan's 330.

Side pins
=========

The first full sign-off of this build failed one DRC rule with one marker
(V4.S.1-2-3 at 10.84, 156.20 um, in 149 of the die's 741 windows). The top's
router had reached the M4 side pin ``w_thru[127]`` of tile 2, which lay off
the top's M4 track, by a jog on M5 with a V4 at the pin's end, 24 nm from
the tile's own V4 on the same pin, which the abstract does not show. The
top's hold ECO now blocks M5 over a band of 0.3 um inside each tile's side
edges and routes again every net that had M5 or a V4 in a band (71 nets),
so that the side pins are reached on M4 alone (``flow/vxu/eco_edge.tcl``).
Detailed routing of the ECO ended with no violation; the full sign-off of
the result is given in the README.

Flat timing
===========

The own flat timing check of the signed-off build fails one end: hold at FF
in the functional mode misses by 11.9 ps on ``stream_e_in[483]`` to its
column register. In the top's own timing the same path meets hold (the
top's worst hold is +6.4 ps). In the flat netlist the port budget's
reference register, the one at the port registers' mean arrival, is a
register inside tile 0 (``u_coef_table.g_entry[15].entry[32]``), whose
clock at FF arrives 61 ps before the column register's once the early and
late derates are applied. The column registers stand 19 ps after the tiles'
registers because of the 35 ps correction, so taking the correction out
should clear this end; that build was not made in this run. The other five
mode and corner pairs pass, with the worst flat hold at +7.0 ps (shift, FF)
and the worst flat setup at +29.2 ps (functional, SS).

Cells
=====

The top synthesizes to 15,032 cells and places 36,137 (run 011: 15,070 and
37,370). ``make cell-breakdown`` counts every instance of each stage's
database by class and cause, follows each added repeater along its nets to
the port or register where its path starts and ends, and takes each cell's
power from sign-off's power check of the final top at the sustained
workload (127.99 mW for the block, of which the top's own cells draw 21.26
mW). The classes of added cells in the final layout are listed below.

=====================================  ======  ========  ==============
Class and cause                        Cells   Power mW  Share of block
=====================================  ======  ========  ==============
Hold cells, stream inputs              5,655   1.234     0.96%
Hold cells, tiles to column registers  1,286   0.316     0.25%
Hold cells, column registers to ports  991     0.581     0.45%
Hold cells, scan shift (both clocks)   328     0.035     0.03%
Hold cells, AXI4-Lite ports            202     0.001     0.00%
Hold cells, instruction inputs         85      0.014     0.01%
Hold cells, ``axi_clk`` to ``clk``     63      0.000     0.00%
Hold cells, resets and scan enable     13      0.000     0.00%
Port buffers (and scan port buffers)   4,280   1.724     1.35%
Rebuffering in timing-driven placement 4,187   3.390     2.65%
Long-wire repeaters, global route      1,988   1.710     1.34%
Slew and length repair, other stages   1,335   0.666     0.52%
Setup repair                           228     0.078     0.06%
Clock tree (tree builder and repair)   560     2.410     1.88%
=====================================  ======  ========  ==============

The paths between ``axi_clk`` and ``clk`` took 3,499 hold cells in run 011,
because the ``axi_clk`` registers stood about 330 ps ahead of the ``clk``
registers. With ``axi_clk`` padded to the columns they take 63. The stream
inputs still take one to four hold cells each: their budgets count from the
port registers' mean arrival, and the 5% early and late derates on about
420 ps of insertion part the capturing register from that mean by about 40
ps at hold. The column registers, now balanced to the tiles' registers
rather than 35 ps ahead of them, cost 1,286 hold cells on the paths from
the tiles and 991 on the stream outputs, which were nearly free in run 011.
The rebuffering and repeaters sit on the paths between the column registers
and the tile pins, which cross the stream columns and the tile edge. The
placed total of the block is 8 x 27,491 + 36,137 = 256,065 cells, against
the specification's estimate of about 231,000.
