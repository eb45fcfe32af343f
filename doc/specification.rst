=====================================
Stromatolite-VXU Block Specification
=====================================

1. Design
=========

The VXU is the vector execution block of a deterministic inference
accelerator. It is built in ASAP7 for a core clock of 1.1 GHz (909 ps) and
contains 16 lanes in eight identical tiles of two lanes each. The tile
(``vxu_tile``) is hardened once and placed eight times under the top level
(``vxu``), which holds the west and east stream columns, instruction dispatch
and an AXI4-Lite register file. No SRAM macro is used, and all tables are
held in flip-flops. The chip carries 20 of these blocks, 320 lanes in all,
between its memory and matrix slices.

The compiler times each instruction. One 64-bit instruction word can arrive
in each cycle with a valid and no back-pressure, and each result lands on a
stream at a fixed edge after its instruction. Streams flow east and west
through the block, 64 bits per lane in each direction per cycle. Each
lane takes one operand pair and returns one 32-bit result per cycle, so the
block returns 16 results per cycle, or 17.6 G results/s at 1.1 GHz.

Everything that is seen at the ports and registers (port list, instruction
word, event timing, floating-point rules, resets, register map,
coefficient loads and tile clock windows) is defined in the
Stromatolite-VXU Interface Specification. This document describes how the
block is built to meet it.

1.1 Units
---------

The block contains the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Level
     - Function
   * - Stream columns
     - Top
     - Registers at the west and east edges. Arriving words are registered,
       and departing words are registered after a 2:1 select per bit between
       the passing word and a tile result.
   * - Dispatch
     - Top
     - Registers the instruction, forms one valid bit per tile from the mask
       and the tile enable, and broadcasts the instruction to all eight
       tiles with equal latency. Streams the master coefficient table on a
       load instruction, and holds the per-tile activity counters.
   * - Register file
     - Top
     - AXI4-Lite slave on ``axi_clk`` with the tile enables, control, the
       master activation table and the idle counters.
   * - Operand select
     - Tile, per lane
     - Selects operands A, B and C from the lane's eastward and westward
       words, and unpacks FP8 (E4M3, E5M2), BF16, INT8 and INT32.
   * - ALU chain
     - Tile, per lane
     - Chained ALUs, each with a BF16 multiply and FP32 add, and INT32 add,
       compare, min and max, logic and shift.
   * - Output stage
     - Tile, per lane
     - Piecewise-linear activation from the tile's 16-segment table, then
       rounding and conversion to the result format.
   * - Decode and enable control
     - Tile
     - Decodes the broadcast instruction when the tile's own valid bit is
       set, carries valid bits down the pipeline, and drives the stage clock
       gates and the coefficient write enables.

1.2 Data flow
-------------

A stream word passes the block in two cycles. It is captured in the arriving
register at its entry edge, crosses the tile row through a repeated
feedthrough inside the tile, and is captured in the departing register at
the far edge. When an instruction writes a lane, the tile captures the
lane's eastward and westward words into its operand registers, and the
result replaces one 32-bit half of the lane's eastward or westward departing
word. The other half and the other lanes pass unchanged.

Coefficients are written over AXI4-Lite into the master table, and AXI
writes never reach the tiles. A coefficient load instruction makes dispatch
send the 16 master entries over the coefficient bus in 16 consecutive
cycles. Each beat carries its entry index and one load enable per tile, and
the tiles keep no count of their own. A load that arrives while another is
streaming is ignored completely. The tile tables have no reset and are
unknown until the first load after power-up. The activation search stage
latches the selected entry, and one instruction therefore uses one
consistent entry, even during a load.

2. Clocks and resets
====================

The block has two clocks and two modes (``func`` and ``shift``). Their
periods and uncertainties are listed below.

===========  ============  ==========  ===============  ==============
Clock        Functional    Shift       Setup uncert.    Hold uncert.
===========  ============  ==========  ===============  ==============
``clk``      909 ps        10 ns       30 ps            10 ps
``axi_clk``  1818 ps       10 ns       30 ps            10 ps
===========  ============  ==========  ===============  ==============

``clk`` and ``axi_clk`` come from one PLL, and ``axi_clk`` rises together
with every second rising edge of ``clk`` at the block pins. Paths between
the two are timed as synchronous and need no synchronizer. In scan shift the
tester drives both clock pins at 100 MHz.

Both resets (``rst_n`` and ``axi_rst_n``, active low) are synchronous inputs.
The chip's reset controller asserts and releases each one on a rising edge
of its own clock. Each reset is registered at the south edge and distributed
as a synchronous reset with a fixed pipeline delay that is equal for all
tiles, because the ASAP7 scan flip-flops have no asynchronous reset. The
tiles' registers see the core reset from the second edge after the one at
which ``rst_n`` is first sampled low, which sets the window of discarded
instructions. Datapath registers, stream columns and coefficient tables have
no reset.

A core reset clears dispatch, the load sequencer, the tile valid bits, the
enable state and the idle counters. The top-level tile clock gates are held
open while it is active, so the tiles' synchronous reset takes effect at
power-up and in mid-traffic, and the streams keep passing. An AXI reset
drives the AXI ready and valid outputs low from the first ``axi_clk`` edge
that samples it, and clears the tile enables and control. Clearing a tile
enable, by reset or by a write, blocks new dispatches to that tile only, and
instructions already inside the tile complete. The exact edges and minimum
lengths are given in the Stromatolite-VXU Interface Specification,
sections 9.1 and 9.2.

3. Pipeline and latency
=======================

The lane pipeline is the same for all operations. After the arriving register,
a lane spends one cycle on the hop into the tile, one on operand select and
unpack, four in each ALU, four in the activation (segment search, slope
multiply, and a two-cycle intercept add and normalize), one in output
conversion and one on the hop out through the merge select. Integer
operations and disabled activation pass through the same stages, and the
results of two instructions cannot land on one departing half. The edge of
each stage is given in the Stromatolite-VXU Interface Specification,
section 4.4.

The specification allows 13 cycles from an arriving stream register through
one ALU to a departing register, and 5 more for each further ALU. The
latencies and the margin are compared below.

====================  ===================  ==================  =====
ALUs per lane         Arriving to          Specification's     Spare
                      departing register   limit
====================  ===================  ==================  =====
1                     12 cycles            13 cycles           1
2                     17 cycles            18 cycles           1
====================  ===================  ==================  =====

With one ALU the count is 1 (hop in) + 1 (select) + 4 (ALU) + 4 (activation)
+ 1 (output) + 1 (hop out) = 12. A second ALU adds a select cycle and four
ALU cycles. The spare cycle is held for the FP32 add, normalize and
activation path, which is the tightest in the lane. It must be taken, if
placed timing calls for it, before the compiler's tables are frozen, because
it moves the edges given in sections 4.3, 9.1, 12.2 and 13 of the Interface
Specification.

4. ALUs per lane
================

The block is built with two ALUs per lane. The package parameter
``ALUS_PER_LANE`` allows one or two, and the first synthesis of the tile set
it to the value whose cell count is nearest the estimate of 27,000 cells, as
the table below shows (synthesis at SS, 909 ps, before scan and placement).

=================  ===========  =========
ALUs per lane      Tile cells   Registers
=================  ===========  =========
1                  17,161       3,039
2                  24,618       4,489
=================  ===========  =========

With two ALUs every instruction passes
both, and an instruction that needs one operation sets the second to pass
its input. The second ALU takes the first ALU's result as ``x``, with the
same operands B and C (Interface Specification, section 6.1). One fixed lane
latency is kept because a latency that depended on the operation would let
results meet on a departing half.

5. Clock gating and power intent
================================

The block has one supply (VDD and VSS) and no power domains. Power below
full load is saved by clock gating at two levels, with each gate built from
the clock gate wrapper around the ASAP7 ICG cell.

5.1 Tile gates at the top
-------------------------

The top has one clock gate per tile, placed at the clock leaf in the tile's
control channel. It is enabled when any of the following holds:

* ``scan_en`` is high.
* The core reset was sampled low at one of the two previous edges.
* The tile's valid bit is set in the dispatch register.
* The tile's activity counter is not zero.
* The tile's ``busy`` output is high, because its decode register or a lane
  holds a valid bit or a result write enable.

On each dispatch or accepted coefficient load to the tile, the counter is
reloaded with ``max(count - 1, hold)``, and otherwise it counts down to zero.
For a compute instruction the hold value covers the tile edges from the
decode register to the edge that clears the last write enable, and a load
adds its 16 beats to that count. The values are listed below.

======================  ==========  ==========
Event                   One ALU     Two ALUs
======================  ==========  ==========
Compute instruction     13 edges    18 edges
Coefficient load        29 edges    34 edges
======================  ==========  ==========

Taking the larger value keeps an instruction issued during a load from
shortening the load's window. The resulting clock windows are given in the
Interface Specification, section 13.

In operation ``busy`` is high only inside an instruction's window, so it
adds no edge to it. It serves the registers' state at power-up, which no
reset has cleared. Without it a tile whose counter has run out would stop
with a write enable set, and the stream column would merge the tile's stale
result register into every passing word until the first core reset. With
it the tile's clock runs until the pipeline has drained, which bounds the
power-up time after which the departing words are known (Interface
Specification, section 3.1).

The enable path runs from the dispatch register in the south strip to the
gate at the leaf, up to about 385 um away. The gate's clock arrives about
220 ps before the dispatch register's clock (section 9), which leaves the
path 909 - 220 - 30 = 659 ps less the gate's setup. The ``busy`` path starts
at the tile's registers, whose clock arrives about 260 ps after the gate's,
and crosses the tile's output budget of 545 ps (section 10). Each gate is
fixed at its site beside the leaf at the floorplan, before placement, so
that the last OR gate of its enable, which takes ``busy``, is placed beside
it; ``busy`` leaves the tile on the same edge, about 25 um east of the
clock pin. Both paths are timed with every other path at each stage and in
sign-off, and are not reported on their own.

5.2 Stage gates in the tile
---------------------------

Inside the tile, the data registers of each stage group are gated by that
stage's valid bit, and the coefficient table is gated by its load enable.
The valid bits and the stream columns are clocked in each cycle.

5.3 Power targets
-----------------

The specification limits standard-cell power to 15% of full load when the
clock runs and no instruction arrives, and to 40% of full load when two of
the eight tiles are busy. Full load is every lane busy in every cycle with
all stream words changing.

In idle all tile clocks are stopped, and what remains is the clock trunk,
the 4,096 stream-column flops, the tiles' feedthroughs with their repeaters
and port buffers, the top's control, and leakage. The streams pass in every
cycle whatever the block executes, so every stream word changes in every
cycle of all three runs. If the switching above the idle floor scales with
the busy lanes, two-tile power is about 0.25 x full + 0.75 x idle. With
idle at its limit of 15% this gives 36%, and the 40% target holds for any
idle figure up to 20% (estimate). Both ratios are measured at SS on the
routed netlist with extracted parasitics, with activity from the workload,
idle and two_tile runs of the testbench.

6. Scan
=======

Both levels use full scan, and every flop is a scan flop (``SDFH``). Flops
are swapped to scan cells after the floorplan and stitched by location after
the first global placement. The 41 chains are listed below.

==========  =====================================  ==========
Chains      Contents                               Clock
==========  =====================================  ==========
0 to 31     Tile ``t`` chain ``j`` is ``4t + j``   ``clk``
32 to 39    Top core-domain flops                  ``clk``
40          Top ``axi_clk`` flops                  ``axi_clk``
==========  =====================================  ==========

Each tile chain reaches the top ports directly, and no chain mixes clock
domains. Chains 32 to 39 hold the 4,096 stream-column flops with dispatch
and the idle counters, and each is at least 512 flops long. Chain 40 holds
the 1,024 flops of the master table with the rest of the register file. It
is expected to be the longest chain and to set the shift time (estimate).
``scan_en`` forces all clock gates on through the gate's SE pin. It is held
at 0 by case analysis in the functional mode. In the shift mode it is left
free, so that its paths to every scan flop and clock gate are timed against
its shift budget, and each flop is timed from both its inputs.

7. Floorplan
============

The block is a tall rectangle with the eight tiles stacked north to south,
stream columns along the west and east edges, and dispatch and control in a
strip at the south. Sizes are rounded to whole rows of 0.27 um.

7.1 Tile
--------

Tile utilization is the cell area of the placed tile (scan flops, port
buffers, feedthrough repeaters and taps included, before clock tree and
repair) over its core area. It starts at 60% and is fixed at RTL freeze. The
estimate of 27,000 cells at an average of 0.157 um² (about 11 placement
sites, a plan value for a flop-heavy datapath whose scan flops take
0.36 um² each) is 4,240 um² of cells, which needs 7,070 um² of core at 60%.
With the width held at 160.0 um, so that the feedthrough stays near the
150 um the specification plans for, the height is 44.2 um, rounded up to
164 rows (44.28 um), and this was the planned outline of 160.0 x 44.3 um.

The first placement of the two-ALU tile set the outline that is built. It
placed 3,761 um² of cells (26,501 cells with scan flops, port buffers and
taps, an average of 0.142 um²), which needs 6,270 um² of core at 60%. At
160.0 um wide that is 39.2 um, and 144 rows (38.88 um) give 60.5%. The tile
is 160.0 x 38.88 um (6,221 um², 4.1:1).

Tile pins face their logic. The west edge carries the eastward words in, the
westward feedthrough out and the westward results with their write enables,
and the east edge mirrors it. The control edge (south, or north in a
mirrored tile) carries ``clk`` at its centre, the reset, scan, the broadcast
instruction, the tile's valid bit and the coefficient bus.

The tile has no placement fences, and the placer arranges the units side by
side from west to east rather than in the planned halves per lane (picture
``runs/vxu_tile_units.png``). Both lanes' activation units lie in the west
third with the coefficient table beside them, lane 0's ALUs and operand
registers in the middle and lane 1's in the east third, and the output
conversion of both lanes near the west edge. Decode sits at the centre of
the control edge. Each lane takes its operands from both stream edges and
loads both result words, so a lane's stream wires cross the tile wherever
the lane sits, and the coefficient table feeds both activations. Placement
regions by lane were tried at placement in three arrangements (record 017):
lane halves with the table between them, lane halves with the table and
both activations left free in the middle, and the lanes in two rows along
the stream edges. None matched the free placement, so no fences were added
(design review, DR-18).

The port buffers stand beside their pins, so that each stream pin presents
a buffer's input to the top and each output pin a buffer's drive.

7.2 Block outline
-----------------

Tiles are stacked in pairs with tile 0 at the south. The lower tile of each
pair is mirrored (MX), and both tiles of a pair face the control channel
between them. The height is built up as follows.

==================  =====  ============  ===========
Region              Count  Height (um)   Total (um)
==================  =====  ============  ===========
Tile                8      38.88         311.04
Control channel     4      8.10          32.40
Pair channel        3      5.40          16.20
South strip         1      27.00         27.00
Block                                    386.64
==================  =====  ============  ===========

The width is the tile's 160.0 um plus two stream columns of 10.8 um, so the
block is 181.6 x 386.64 um (0.070 mm²), with the core filling the die. The
plan's outline of about 185 x 430 um followed from the 44.3 um tile. Each
tile copy is moved by less than 0.1 um from these spots so that its side
pins land on the top's routing tracks, and the channels measure 8.04 to
8.23 um and 5.35 to 5.40 um. Both channel heights are
within the specification's 10 um. The control channel (30 rows) holds both
tiles' clock gates, the clock leaf, broadcast taps and repeaters, and the
pair channel (20 rows) holds branch buffers and repeaters. The south strip
(100 rows) holds dispatch, the register file, the reset registers, the clock
entry and scan. Each tile row of the stream columns holds 256 flops and 128
selects, about 20% of its 10.8 x 44.9 um (estimate), because the column's
width is set by the wires from 256 block pins to 324 tile pins rather than
by its cells.

7.3 Layers and feedthroughs
---------------------------

Tiles route signals on M2 to M6, the top routes up to M7, and M8 and M9
carry only power. M7 runs vertically, so the top has no layer on which it
could carry a stream east to west over a tile. All 2,048 stream bits
therefore cross the tiles as feedthroughs, 256 in each tile (128 in each
direction), each a 160 um wire on M4 or M6. Because unrepeated RC delay
grows with the square of the length (On-Die Signal Integrity Workflow,
section 1), repeaters are planned at the floorplan. The 256 feedthroughs use
about 16% of the 1,613 M4 and M6 tracks across the tile's height (922 on M4
at 48 nm and 691 on M6 at 64 nm). Their tracks are reserved at the
floorplan, clear of the M6 straps.

7.4 Pins
--------

Block pins follow the data. Stream pins are on the west and east edges at
the height of their tile row, in lane order from south to north, on M4 and
M6 alternately. The instruction, AXI4-Lite, clock, reset and scan pins are
on the south edge on M5, with ``clk`` and ``axi_clk`` at the centre. The pin
counts and the pitch they need are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 20 30

   * - Edge
     - Pins
     - Layers
     - Length (um)
     - Pitch on each layer
   * - Block west, block east
     - 2,048 (256 per tile row)
     - M4, M6
     - 45.6 per tile row
     - 0.36 um (7 M4 or 5 M6 tracks)
   * - Block south
     - 258
     - M5
     - 181.6
     - 0.70 um (14 M5 tracks)
   * - Tile west, tile east
     - 324
     - M4, M6
     - 38.88
     - 0.24 um (5 M4 or 3.75 M6 tracks)
   * - Tile control edge
     - about 110
     - M5
     - 160.0
     - 1.5 um

The block's south edge carries the instruction (65), AXI4-Lite (106),
clocks and resets (4) and scan (83). Each tile side edge carries 128 word bits
in, 128 feedthrough bits out, 64 result bits and 4 write enables. The
control edge carries the 26 broadcast instruction bits (30 with two ALUs),
the valid bit, the 64-bit coefficient bus with its entry index and load
enable, the clock, the reset, 9 scan pins and the ``busy`` output. The tile
side edges are the
densest, at one pin per row on each layer.

Pins of one layer on an edge keep a free track between them. The tile keeps
its own wires off the tracks beside each M4 and M5 pin for 0.3 um past the
pin, and off the track of each M5 pin beyond it, so that the top's wires can
end on the pins within the kit's end-of-line keepout (run 011).

The lower tile of each pair is mirrored, so the side-edge pins of the two
tiles of a pair run in opposite orders from south to north, while the block
pins keep lane order. In one tile of each pair the stream column therefore
reverses the order of the 256 wires on each side. Each of them jogs up to
44 um on M3 or M5, against about 525 vertical tracks across the 10.8 um
column (300 on M3 and 225 on M5), and this sets the column's routing load
(estimate).

8. Power grid and bumps
=======================

The tile grid has M1 and M2 followpins, vertical M5 straps every 2.7 um and
horizontal M6 straps every 5.4 um, and the M6 straps are its power pins. At
5.4 um the M5 straps gave a tile drop of 0.407% and at 4.05 um 0.296%,
against 0.18% at 2.7 um and the share of 0.4% (runs 011 and 012). The
top adds vertical M7 straps over the whole block, connected down to the tile
pins and to the top's own M5 and M6 straps, and a wide M8 and M9 mesh under
the bumps. In the stream columns beside each tile, the top's M6 sets lie in
line with the tile's own, where neither the tile's side pins nor the block's
stream pins are placed, so that the columns' M5 straps meet the M7 mesh every
5.4 um (run 011). The package
places bumps over the whole block at a 50 um pitch with VDD and VSS
alternating. Bumps of one net lie 71 um apart on the diagonal, and each
net has about 16 bumps over the block. The M8 and M9 straps are as wide as
the layers allow, at a pitch that gives each net at least a quarter of each
layer, because the thin M9 (0.4 ohm per square) sets the drop between
bumps. The drop is fed over each bump's landing on M9, never over whole
straps.

The specification allows a static drop of 3% per rail at 1.25 times
full-load power. The drop is linear in the current, and this is
3% / 1.25 = 2.4% at full load. The levels' drops add, and the budget is
divided between them as listed below.

=======  =========  ======================  ==================
Level    Share      At 0.63 V (SS)          Path
=======  =========  ======================  ==================
Top      2.0%       12.6 mV                 Bumps to tile pins
Tile     0.4%       2.5 mV                  M6 pins to rails
Sum      2.4%       15.1 mV
=======  =========  ======================  ==================

Full-load power was estimated at 80 to 120 mW at SS, or 1.1 to 1.7 W/mm²
over the built outline. Sign-off measured 13.3 mW for one tile on the
sustained run and 128.0 mW for the block, the eight tiles taking 106.7 mW
(runs 012 and 013). At 120 mW each VDD bump feeds about 12 mA over 5,000 um². A
first-order estimate treats the bump as a point source feeding a disc of the
same area (40 um radius) through a sheet of Rs = 1.6 ohm per square (M9 with
a quarter of the layer, M8 taken alike). The drop (I x Rs / 2 pi) x (ln(40
um / r) - 0.5) is then 2.7 mV (0.43%) for a landing of radius r = 10 um and
4.8 mV (0.77%) for 5 um, which leaves room within the top's 2.0% for the via
stacks and M7 straps (estimate).

9. Clock tree
=============

``clk`` enters at the centre of the south edge. A trunk of buffers runs
north on M7 to the pair channel between tiles 3 and 4, the centre of the
tile stack, with one buffer in the strip and one in each channel that it
crosses. From there a binary tree with equal branches reaches the pair
channels between tiles 1 and 2 and between tiles 5 and 6, and from each of
those the two control channels beside it. The buffers above the leaves are
BUFx16f (LVT) and sit only in the channels, because the tiles occupy M1 to
M6, so each M7 segment spans one tile and half of each channel beside it.
The lengths follow from the outline, as listed below.

=================  ===============================  ===========
Segment            To                               Length (um)
=================  ===============================  ===========
Trunk              Pair channel 3/4 (y = 206.8)     206.8
First branch       Pair channel 1/2 or 5/6          91.3
Second branch      Control channel of a pair        45.6
Pin to every leaf                                   343.7
=================  ===============================  ===========

Each leaf sits at its tiles' clock pins in the control channel. It drives
the clock gates of its two tiles, fixed in the rows under and over it before
placement, and one buffer at each
end of the channel, in the west and east stream columns. The column
registers of the two rows (512 on each side) hang below those buffers in
trees of the tree builder. Each column branch is padded with a chain of
buffers until its registers' mean arrival matches that of its tiles'
registers, taken as the arrival at the tile's clock pin plus the middle of
the tile view's clock tree paths. Built this way on the flow's estimates,
the column registers stand 12 ps ahead of the tiles' registers in flat
timing of the routed block (record 014).

The south strip hangs from a tap beside leaf 0, fed from the pair channel
above it like the leaf, with one buffer down into the strip. ``axi_clk``
runs from its pin up beside the trunk to the middle pair channel and back
down through the same channels to the strip. Both branches therefore pass
the same buffered M7 segments as the leaves. The strip's clock gates and its
free registers, and those of ``axi_clk``, are then padded separately to the
column registers' mean arrival, so that the port registers and the paths
between the two clocks carry little offset. Because both pass the same kind
of segments as the leaves, an error of the flow's wire estimates moves them
with the columns rather than against them.

The budgets at SS are compared with the built figures and the limits below
(flat timing of the routed block, and the tile's own sign-off for its
insertion, record 014). The insertion to the tile's pin is the mean of the
tiles' registers in flat timing less the tile's own.

===================================  =======  ==============  ===========
Figure                               Plan     Built           Limit
===================================  =======  ==============  ===========
Insertion, pin to tile ``clk`` pin   330 ps   about 323 ps
Insertion inside the tile            220 ps   197 ps
Insertion, pin to any flop           550 ps   493 to 534 ps   600 ps
Skew                                 60 ps    40.2 ps         100 ps
Port registers from mean arrival     35 ps    17.0 ps         45 ps
===================================  =======  ==============  ===========

The built figures above are those of release 1.0 (record 014). In release
1.1 (record 019) the tile's tree is built with wider leaf clusters and RVT
leaf buffers for power, and the tile's own insertion is about 238 ps, over
the plan's 220 ps (design review DR-19). In flat timing of release 1.1 the
clock reaches all flops at 524 to 583 ps with a skew of 58.9 ps, and the
port registers lie within 33.9 ps of their mean. In the present layouts
(records 021 and 022) each tile's clock port drives one root buffer, the
tile's own insertion is 220 ps, and the tiles' clock gates are fixed beside
their leaves before placement; the clock reaches all flops at 511 to 550 ps
with a skew of 38.6 ps, and the port registers lie within 14.9 ps of their
mean.

``axi_clk`` reaches its registers at 501 to 538 ps, with its port registers
within 20.3 ps of their mean, which lies 5 ps before that of ``clk``
(record 022).

The limit on port registers is sign-off's 5% of the 909 ps period. The clock
pins of all registers are also held to sign-off's slew limit of 60 ps at the
typical corner.

10. Timing budgets at the tile boundary
=======================================

Each tile pin carries one budget, used by every path through it. The shares
of each path add up to the period with the uncertainty counted once, and
both levels are checked against the same numbers by the flat timing script.
Each level's check subtracts the 30 ps setup uncertainty, so a path
between two top registers through the tile (a feedthrough) has
909 - 30 = 879 ps to share among the top's launch, the tile and the top's
capture. The split below is the starting point and is refined from placed
timing.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Tile pins
     - Delay at the tile boundary
     - Top's share
     - Tile's share
   * - ``e_in``, ``w_in``
     - input 273 ps (30%)
     - 273 ps, clock to output and wire to the pin
     - 606 ps to an operand register
   * - ``e_thru``, ``w_thru``
     - output 306 ps (34%)
     - 306 ps, wire, 2:1 select and setup
     - 300 ps pin to pin over 160 um (909 - 273 - 306 - 30)
   * - ``e_res``, ``w_res``, write enables
     - output 455 ps (50%)
     - 455 ps, wire, 2:1 select and setup
     - 424 ps, clock to output and wire to the pin
   * - Control edge inputs (broadcast, valid bit, coefficient bus, reset)
     - input 545 ps (60%)
     - 545 ps, clock to output and up to about 385 um of repeated M7
     - 334 ps to the decode or table register
   * - ``busy``
     - output 545 ps (60%)
     - 545 ps, wire to the tile's clock gate, which is clocked about 260 ps
       ahead of the tile's registers, and the gate's setup
     - 334 ps, clock to output and the OR of the valid bits

The tile's synthesis reads the ``busy`` budget on a virtual clock of the
same period, which it counts from the registers' edge as layout and
sign-off count every budget from the registers' mean arrival. On the real
clock it counts a budget from the clock's source, and an output then loses
the depth of the tile's clock tree, about 230 ps by its estimate; for
``busy``, the one output with logic behind its registers and a short
budget, that put the path out of reach and slowed the whole tile's
synthesis.

Minimum delays are zero at all tile pins. The slow corner sets these
shares, and hold is closed at both the slow and the fast corner, because at
a low supply the cold corner is not always the fastest (On-Die Signal
Integrity Workflow, section 5).

11. Targets
===========

The targets of the specification are listed below with the plan value and
the check that measures each one. Timing is checked at SS (0.63 V, 100 C)
with 5% OCV, and hold also at FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 34 22 20 24

   * - Target
     - Limit
     - Plan value
     - Checked by
   * - Setup, both levels, functional and shift modes
     - Slack >= 0 at SS
     -
     - Sign-off, flat timing script
   * - Hold, both levels, both modes
     - Slack >= 0 at SS and FF
     -
     - Sign-off, flat timing script
   * - SLVT cells
     - At most 25% of cells per level
     -
     - Project script
   * - Clock insertion, pin to any flop
     - At most 600 ps
     - 550 ps
     - Project script
   * - Clock skew
     - At most 100 ps
     - 60 ps
     - Project script
   * - Idle power
     - At most 15% of full load
     -
     - Project script on sign-off power
   * - Two of eight tiles busy
     - At most 40% of full load
     - 36% (estimate)
     - Project script on sign-off power
   * - Static IR drop per rail at 1.25 x full load
     - At most 3%
     - 2.0% + 0.4% at full load
     - Sign-off per level, project script for the sum
   * - Throughput
     - 16 results per cycle
     - 16
     - Testbench, workload run
   * - Latency through one ALU
     - 13 cycles, 5 more per ALU
     - 12 cycles
     - Testbench, every run
   * - Tile utilization, channels
     - 60%, channels at most 10 um
     - 60%, 8.1 and 5.4 um
     - Floorplan check in CI

12. Verification
================

The testbench is self-checking and written from the Interface Specification.
It compares each departing word at each edge, and each AXI response, with
the reference model, and asserts that a departing half changes only at a
scheduled edge. It runs on the RTL and on the netlists of both levels. Its
runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Every lane busy in every cycle and all stream words changing. Measures
       16 results per cycle and gives the full-load activity.
   * - idle
     - Clock running, no instruction, all stream words changing. Gives the
       idle activity. The idle counters are read past 32,768 idle edges, and
       at the top (``+idle_carry``) on either side of the carry into bit 19,
       with the stream words held for that part, which the power runs leave
       out.
   * - two_tile
     - Two tiles busy in each cycle and all stream words changing. Gives the
       two-tile activity.
   * - random
     - Random instructions, masks, formats and operations, both chained
       operands and all operand C sources.
   * - activation
     - Table writes, loads to each tile and checked activations, activation
       during a load, a load on each of the 15 edges after an accepted load
       (each ignored) and one 16 edges after it (taken), and a load followed
       by one instruction and then idle at every spacing from 0 to 16 cycles.
   * - axi
     - Register map, handshakes in all orders, held responses, byte strobes,
       unmapped addresses, and a read and a write to one address at one edge.
   * - core_reset
     - Core reset alone, in mid-traffic and during a load, with an
       instruction at the first accepting edge.
   * - axi_reset
     - AXI reset alone, in mid-traffic with pending responses, with an
       access at the first accepting edge.
   * - tile_enable
     - Tile enables cleared mid-burst, instructions to disabled tiles and
       single-tile masks.
   * - bursts
     - Bursts to each tile after idle gaps of all lengths up to the gate
       window.
   * - special
     - NaN, infinities, subnormals, zero slopes and saturation on each
       conversion and at each stage.

Sign-off runs the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing at both corners with extracted
parasitics, port budgets and skew at port registers, electrical rules,
placement, routing, the power grid, static drop, DRC and LVS. The project's
own scripts cover the rest:

* A scan shift simulation that shifts a pattern through each of the 41
  chains in the shift mode.
* A short four-state simulation in which no control output is unknown after
  reset. Sign-off's gate-level simulation starts every run from random and
  all-ones states too, but judges the outputs only after reset.
* A power-up simulation of the RTL from random register states, twelve
  seeds for each case at both ALU counts, with no instruction and ``rst_n``
  high throughout, low at the first two or five edges, or pulsed low at
  edges 40 and 41. Every departing half from the power-up bound of the
  Interface Specification, section 3.1, on must equal the arriving one
  (``make ci-powerup``).
* Flat timing across both levels at all corners and modes.
* Insertion delay and skew from the block pin to every flop.
* SLVT share per level, tile utilization and channel widths.
* The idle and two-tile power ratios.
* The static drop at 1.25 times full load, summed over the levels.
