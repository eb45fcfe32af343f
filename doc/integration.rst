=======================================
Stromatolite-VXU Integration Notes
=======================================

1. Block
========

The VXU is delivered as a hard block of 181.6 x 386.64 um in ASAP7, with
eight copies of one hardened tile under a top level. It routes signals up to
M7, and M8 and M9 carry only power. The chip places it 20 times between its
memory and matrix slices, which abut it on the west and east edges. Its
function and port behaviour are defined in the Stromatolite-VXU Interface
Specification, and its floorplan, clocking and budgets in the
Stromatolite-VXU Block Specification.

Measured figures name the run that made them. The README holds the table of
targets against the latest results.

2. Hand-off views
=================

The views handed to the chip team are listed below. Timing views are given
at the three corners of the kit (SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C), and sign-off times the block at all three.
``make views`` builds them into ``build/views``
from the signed-off layouts, with a list (``MANIFEST.txt``) that names each
file, its level, corner or mode, and the commit it was built from. The views
are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - View
     - Files
     - Contents
   * - GDS
     - ``gds/``
     - The tile, and the block with the eight tiles merged in.
   * - LEF abstract
     - ``lef/``
     - The tile (outline, pins, obstructions on M1 to M6), and the block
       (outline, pins by edge and layer, obstructions on M1 to M9 outside
       the supply pins, and the VDD and VSS pins on M9 under the bump
       landings).
   * - Liberty timing model
     - ``lib/``
     - The tile and the block, at SS, TT and FF, each corner written in a
       session of its own from an SDC without a driving cell on the clock
       port, which would otherwise be counted into every arc.
   * - Netlist
     - ``verilog/``
     - The tile and the block after scan, clock tree and ECO, and both in
       one file (``vxu_with_tile.v``).
   * - SPEF
     - ``spef/``
     - Sign-off's extraction of each level, one file for each corner. The
       same RC rules serve every corner, so the three files are equal.
   * - SDC
     - ``sdc/``
     - Each mode (``func`` and ``shift``) at both levels, with the port
       budgets written against a named register near the mean arrival.

The block's model was compared with the top's own timing on every port arc
at SS and FF (``make own-model-check``, record 022). Every interface agrees
within 1.3 ps (the latest ``scan_out[12]`` at SS), against the check's limit of 10 ps. The model is timed as
sign-off times the layout, with the inputs of a gate that share a net taken
one by one; the tile's views, which the model includes, are not (section
10).

3. Abutment and pin order
=========================

Streams enter and leave in lane order, from lane 0 at the south to lane 15
at the north. Lanes ``2t`` and ``2t+1`` have their pins at the height of
tile row ``t``, 256 pins for each tile row on each edge, on M4 and M6
alternately. The west edge carries ``stream_e_in`` and ``stream_w_out``, and
the east edge carries ``stream_w_in`` and ``stream_e_out``. A lane's pins lie
at the same heights on both edges, so the chip's stream wiring runs straight
across the block. The neighbouring slices must present their pins in the
same order and at the same heights, and the exact positions are those of the
top's layout.

The stream ports are budgeted at 320 ps in and out because the neighbours
abut, so each side owns only the wire on its own side of the edge. Every
stream word is registered on arrival and again on departure, one edge
later (Interface Specification, section 3.1).

The instruction, AXI4-Lite, clock, reset and scan pins are on the south edge
on M5, with ``clk`` and ``axi_clk`` at its centre.

Every position and size in this section is taken from the top's routed
layout of run 013, whose pins are those of the block's LEF abstract.

3.1 Stream pins on the west and east edges
------------------------------------------

Each of the two edges has 2,048 stream pins, 256 beside each tile row, and
the north edge has none. Each pin touches the edge and reaches into the
block by its length. The pin shapes of the two layers are listed below.

=====  ========  ========  ============  ==================  =================
Layer  Width     Length    West, x (um)  East, x (um)        Track centres, y
=====  ========  ========  ============  ==================  =================
M4     0.024 um  0.084 um  0 to 0.084    181.516 to 181.600  0.012 + 0.048k um
M6     0.032 um  0.070 um  0 to 0.070    181.530 to 181.600  0.016 + 0.064k um
=====  ========  ========  ============  ==================  =================

The pins are not on a uniform pitch. Each row's 256 pins are spread over
about 38.3 um at an average spacing of 0.150 um, and each pin is centred on
a track of its layer, so neighbouring pins lie 0.012 to 1.076 um apart.
Pins on the same layer are at least 0.096 um apart on M4 and 0.128 um apart
on M6. A neighbouring slice therefore takes the height of each pin from the
block's LEF abstract rather than from a pitch.

Within a row the bit index rises from south to north, and the southmost pin
of row ``t`` carries bit ``128t``. The arriving and departing bits of one
index lie next to each other and change places at every index, and the
layers alternate from M4 at the south of each row. Going north, row ``t``
thus holds arriving bit ``128t`` on M4, departing bit ``128t`` on M6,
departing bit ``128t+1`` on M4 and arriving bit ``128t+1`` on M6, and so on
up to arriving bit ``128t+127`` on M6 at the north end. The arriving port
(``stream_e_in`` on the west, ``stream_w_in`` on the east) has its even bits
on M4 and its odd bits on M6, and the departing port (``stream_w_out`` on
the west, ``stream_e_out`` on the east) the reverse. Bit ``b`` of the
arriving port has the same height and layer on both edges, and so has bit
``b`` of the departing port. The west neighbour places its pin that drives
``stream_e_in[b]`` and its pin that receives ``stream_w_out[b]`` at the
heights and on the layers of those block pins, and the east neighbour does
the same for ``stream_w_in[b]`` and ``stream_e_out[b]``.

The y range of each tile row's pins is listed below, from the lower edge of
its southmost pin to the upper edge of its northmost pin, for the whole row
and for each lane. It is the same on both edges. Lane ``2t`` takes bits
``128t`` to ``128t+63`` of each port and lane ``2t+1`` the bits above them.

===  ===========  ==================  ==================  ==================
Row  Bits         All pins (um)       Lane ``2t`` (um)    Lane ``2t+1`` (um)
===  ===========  ==================  ==================  ==================
0    0 to 127     27.312 to 65.632    27.312 to 46.432    46.512 to 65.632
1    128 to 255   74.304 to 112.608   74.304 to 93.408    93.504 to 112.608
2    256 to 383   118.560 to 156.896  118.560 to 137.696  137.808 to 156.896
3    384 to 511   165.552 to 203.872  165.552 to 184.672  184.752 to 203.872
4    512 to 639   209.808 to 248.160  209.808 to 228.960  229.056 to 248.160
5    640 to 767   256.800 to 295.136  256.800 to 275.936  276.048 to 295.136
6    768 to 895   301.104 to 339.424  301.104 to 320.224  320.304 to 339.424
7    896 to 1023  348.048 to 386.400  348.048 to 367.200  367.296 to 386.400
===  ===========  ==================  ==================  ==================

3.2 Pins on the south edge
--------------------------

The other 258 pins are on the south edge, all on M5, each 0.024 um wide and
0.084 um long from y = 0, centred on an M5 track (x = 0.012 + 0.048k um).
Within a group they lie 0.432 to 1.008 um apart, mostly 0.48 um. The groups
are listed below from west to east, with the x range from the west side of
the first pin to the east side of the last.

.. list-table::
   :header-rows: 1
   :widths: 62 8 30

   * - Ports, in order from west to east
     - Pins
     - x (um)
   * - ``scan_in`` and ``scan_out`` of chains 32 to 35
     - 8
     - 1.008 to 4.776
   * - ``scan_in`` and ``scan_out`` of chains ``4t`` (chain 0 of each
       tile)
     - 16
     - 26.784 to 34.152
   * - ``scan_en``
     - 1
     - 49.488 to 49.512
   * - ``instr_data[63:29]``
     - 35
     - 49.968 to 66.696
   * - ``scan_in`` and ``scan_out`` of chains ``4t+1`` (chain 1 of
       each tile)
     - 16
     - 67.104 to 74.424
   * - ``instr_data[28:0]``, ``instr_valid``
     - 30
     - 75.072 to 89.352
   * - ``rst_n``
     - 1
     - 89.808 to 89.832
   * - ``clk``
     - 1
     - 90.288 to 90.312
   * - ``axi_clk``
     - 1
     - 91.296 to 91.320
   * - ``axi_rst_n``
     - 1
     - 91.776 to 91.800
   * - Write address: ``s_axi_awready``, ``s_axi_awvalid``,
       ``s_axi_awaddr[0:11]``
     - 14
     - 92.256 to 98.952
   * - Write data: ``s_axi_wready``, ``s_axi_wvalid``, ``s_axi_wdata[0:12]``
     - 15
     - 99.504 to 106.392
   * - ``scan_in`` and ``scan_out`` of chains ``4t+2`` (chain 2 of
       each tile)
     - 16
     - 106.800 to 114.168
   * - Write data: ``s_axi_wdata[13:31]``, ``s_axi_wstrb[0:3]``
     - 23
     - 114.576 to 125.448
   * - Write response: ``s_axi_bready``, ``s_axi_bvalid``,
       ``s_axi_bresp[0:1]``
     - 4
     - 125.904 to 127.512
   * - Read address: ``s_axi_arready``, ``s_axi_arvalid``,
       ``s_axi_araddr[0:11]``
     - 14
     - 127.968 to 134.328
   * - Read data: ``s_axi_rready``, ``s_axi_rvalid``, ``s_axi_rdata[0:21]``
     - 24
     - 134.784 to 146.088
   * - ``scan_in`` and ``scan_out`` of chains ``4t+3`` (chain 3 of
       each tile)
     - 16
     - 146.784 to 154.488
   * - Read data: ``s_axi_rdata[22:31]``, ``s_axi_rresp[0:1]``
     - 12
     - 154.896 to 160.392
   * - ``scan_in`` and ``scan_out`` of chain 40
     - 2
     - 160.848 to 161.352
   * - ``scan_in`` and ``scan_out`` of chains 36 to 39
     - 8
     - 177.168 to 180.600

Bus bits follow the order of the ranges given, so ``instr_data`` has bit 0
at its east end, beside ``instr_valid``, and every AXI4-Lite bus has bit 0
at its west end. In each scan group the chains rise from west to east, and
each chain's ``scan_in`` pin lies just west of its ``scan_out`` pin.

Every signal pin of the block's LEF abstract is in one of these two
sections (4,096 stream pins and 258 south pins). The only other pins are
VDD and VSS on M9 under the bump landings (section 2).

4. Clocks
=========

``clk`` (1.1 GHz) and ``axi_clk`` (550 MHz) enter at the centre of the south
edge. They must come from one PLL, with every rising edge of ``axi_clk``
aligned with every second rising edge of ``clk`` at the block pins, because
paths between them are timed as synchronous and the block has no
synchronizer. Inside the block ``clk`` runs up a buffered trunk to the
centre of the tile stack and down an equal binary tree to the four control
channels, and ``axi_clk`` follows the same channels up and back, so both
reach their registers after about the same insertion. In scan shift both
pins are driven at 100 MHz.

The insertion from each pin to the block's port registers is listed below
(sign-off's mean arrival at the port registers, and flat timing at SS for
the range over all flops, record 019). The port budgets of section 9 count from
the mean arrival. The chip's tree should deliver each clock to its pin early
enough that this mean lines up with the neighbouring slices' port
registers.

===========  ======  ================  ================  ===================
Clock        Corner  Port registers,   All flops (flat)  Port registers from
                     mean arrival                        their mean (flat)
===========  ======  ================  ================  ===================
``clk``      SS      508.5 ps          524 to 583 ps     33.9 ps
``clk``      TT      383.3 ps
``clk``      FF      311.6 ps
``axi_clk``  SS      497.5 ps          513 to 550 ps     19.9 ps
``axi_clk``  TT      372.1 ps
``axi_clk``  FF      300.9 ps
===========  ======  ================  ================  ===================

5. Resets
=========

``rst_n`` and ``axi_rst_n`` are active low and synchronous. The chip's reset
controller must assert and release each one on a rising edge of its own
clock, because they are registered without a synchronizer. A core reset
needs at least two ``clk`` edges, and an AXI reset one ``axi_clk`` edge. The
two resets are independent, and the streams keep passing through either of
them. No reset is needed before the streams are used, since the departing
words are known from the 20th ``clk`` edge after power-up (edge 19) on
(Interface Specification, section 3.1). The discarded instructions, the
first accepting edges and the state that each reset clears are given in
the Interface Specification, sections 9.1 and 9.2.

6. Scan
=======

The scan ports are ``scan_en``, ``scan_in[40:0]`` and ``scan_out[40:0]`` on
the south edge. Chains 0 to 31 run through the tiles, chains 32 to 39 through
the top's core-domain flops and chain 40 through its ``axi_clk`` flops
(Interface Specification, section 10). In shift, ``scan_en`` is held high,
which forces every clock gate on, and both clocks run at 100 MHz. In
functional operation ``scan_en`` must be held low.

The block has 41 chains, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chain ``4t+j`` (``t`` = 0 to 7, ``j`` = 0 to 3) is chain
``j`` of tile ``t`` and holds no flop of the top. Chains 0 to 39 shift on
``clk`` and chain 40 on ``axi_clk``, both at 100 MHz. The pin of each port
is given in section 3.2.

The length of each chain is listed below. A chain marked inverted has an odd
number of inversions along it, so ``scan_out`` presents the complement of
the bit shifted in.

======================================  =====  ===========  ===============
Chains                                  Flops  Clock        At ``scan_out``
======================================  =====  ===========  ===============
``4t``, ``4t+1``, ``4t+2`` (24 chains)  1,122  ``clk``      as shifted in
``4t+3`` (8 chains)                     1,123  ``clk``      inverted
32, 33, 34, 36, 37, 38                  571    ``clk``      inverted
35, 39                                  572    ``clk``      as shifted in
40                                      1,122  ``axi_clk``  as shifted in
======================================  =====  ===========  ===============

The lengths were traced through the netlists of run 013 from each
``scan_in`` pin to its ``scan_out`` pin. The chains hold all 41,604 flops of
the block (35,912 in the tiles and 5,692 in the top), and a full load or
unload takes 1,123 shift edges, 11.23 us at 100 MHz.

7. Power grid and bumps
=======================

The package places bumps over the whole block at a 50 um pitch, with VDD and
VSS alternating. The block's M8 and M9 mesh lies under the bumps, and its
drop is fed over each bump's landing on M9. The bump grid's offset from the
block's origin must be agreed before the top's grid is built, because the M9
straps and the drop's feed points follow it. The block has one supply and no
power domains.

8. IR-drop sharing
==================

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 2.4% at full load. The drops of the two levels
add, so the top is held to 2.0% from the bump landings to the tile pins and
each tile to 0.4% from its pins to its rails. The package, the bumps and any
drop above the bump landings are outside these figures. Sign-off measured
the figures below at SS on the sustained run (record 022, clean run of
0ffecf7); the maps of the same run are ``runs/drop_vxu_VDD.png``,
``runs/drop_vxu_VSS.png`` and the tile's ``runs/drop_vxu_tile_VDD.png`` and
``runs/drop_vxu_tile_VSS.png``.

=======  ================  ================  ==================================
Level    VDD               VSS               Worst point
=======  ================  ================  ==================================
Top      1.714%            1.874%            over tile 7 (VDD) and tile 6 (VSS),
                                             at their west edge
Tile     0.165%            0.160%            VDD mid-tile, VSS at the east
                                             edge
Summed   2.349%            2.543%            at 1.25 times full load
=======  ================  ================  ==================================

The block draws 120.50 mW at full load on the sustained run, of which the
eight tiles take 104.66 mW and the top's own cells 15.84 mW. Every stream
word changes in every cycle of the three power runs. Idle the block draws
26.32 mW (21.8% of full load, target 15%, missed), and with two tiles
busy 49.78 mW (41.3%, target 40%, missed), all at SS from sign-off's
power of the final netlists (record 022, ``make own-power-ratios``). The
streams' own power (column flops, repeaters, port buffers, hold cells, the
clock tree and the tiles' feedthroughs) is about a fifth of full
load whatever the block executes. Each tile's power run counts its outputs'
budget load of 4 fF, and the top's run counts the real wire on the same
nets, so that switching is counted twice in the block's figure (record
016).

9. Timing at the block ports
============================

The port budgets of the functional mode are listed below. Each delay is the
time taken outside the block, counted from the mean clock arrival at the
block's port registers, and the setup uncertainty is 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Ports
     - Clock
     - Input
     - Output
     - Left inside the block
   * - ``stream_e_in``, ``stream_w_in``
     - ``clk``
     - 320 ps
     -
     - 559 ps, pin to arriving register
   * - ``stream_e_out``, ``stream_w_out``
     - ``clk``
     -
     - 320 ps
     - 559 ps, departing register to pin
   * - ``instr_valid``, ``instr_data``
     - ``clk``
     - 410 ps
     -
     - 469 ps, pin to instruction register
   * - ``rst_n``
     - ``clk``
     - 410 ps
     -
     - 469 ps, pin to reset register
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps
     - 788 ps
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1,000 ps
     -
     - 788 ps, pin to reset register
   * - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``
     - 320 ps
     - 320 ps
     - 559 ps
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``axi_clk``
     - 320 ps
     - 320 ps
     - 1,468 ps

Inputs are driven by a ``BUFx4_ASAP7_75t_R``. Outputs drive 4 fF on the
streams and 10 fF elsewhere. The reset budgets are the project's own and
follow the instruction and AXI ports. The scan ports keep the stream budget,
because a tile's chain crosses up to 385 um of the top between the tile pin
and the south edge. ``scan_en`` is held at 0 by case analysis in the
functional mode, so its functional budget serves only the timing model,
which leaves it free so that the shift arcs are kept (section 2). In the
shift mode every port has 3.0 ns in and out of the 10 ns period.
``scan_en`` is left free there, and its paths to every scan flop and clock
gate are timed against that budget.

10. What was not checked
========================

The block's sign-off and the project's own checks leave out the items
below. The chip's own checks must cover them where they matter.

* **DRC coverage.** Sign-off's DRC deck runs on a drawn subset of the die's
  10 um windows. It ran on 36 of the tile's 64 windows and on 149 of the
  top's 741 windows (record 022). The other windows were not checked.
* **DRC rules not judged.** Markers in the rules that the kit's stock blocks
  also break are counted but not judged. The tile of 0ffecf7 has 25,240
  such markers in 10 rules and its top 258,464 in 13 (record 022).
* **LVS.** No LVS with device extraction was run, as the kit has no LVS
  deck. Sign-off's own check compares each cell's layout with the library's,
  traces the metal and vias of the GDS to every pin for opens, shorts and
  pin labels, and checks that every n-well reaches a tap.
* **Antenna.** No antenna check was run at either level. The kit has no
  antenna rules, sign-off reports the check as not applicable (run 011), and
  the block's LEF abstract carries no antenna data on its pins.
* **Power.** Only static IR drop was analysed, with ideal supplies at the
  bump landings (section 8). Dynamic drop and electromigration were not
  checked, and the kit's technology LEF gives no current limits for its
  wires and vias.
* **On-chip variation.** Timing covers on-chip variation only by the flat
  derates of the SDC, 5% early and late on cell and net delays in both modes
  at both levels.
* **Parasitic corners.** Each level is extracted with one set of RC rules,
  so its SPEF is the same at SS, TT and FF and the corners differ in cell
  delay only.
* **Tile timing views.** The tile's Liberty views, which the top's layout
  and the block's model read, are written with the layout tool's own
  timing of the inputs of a gate that share a net (as switching
  together). Written as sign-off times them, their arcs move by up to
  6 ps at small slews (the hold of ``instr_valid`` at SS) and up to 34 ps
  at the largest slews of their tables (record 022). Sign-off times the
  block flat and is not affected.
* **Timing model at TT.** The block's Liberty model was compared with the
  top's own timing at SS and FF only (section 2).
* **Manufacturing test.** The chains are shifted in a simulation of the
  netlists without cell delays, which confirms each chain's length. No
  capture cycle was simulated, and no ATPG pattern set or fault coverage is
  given.
* **Equivalence.** Sign-off's comparison of the tile's final netlist with
  the RTL proves all 392 outputs and most registers' next states, and
  checks 187 of 13,859 compare points (product bits of the lanes'
  multiply-add) by random runs of 20,000 cycles only. The project's own
  equivalence proof covers the final netlists of both levels
  (``make own-equivalence-final``, one of the own checks of ``make
  signoff``). Both hold ``scan_en`` at 0:
  the shift mode is covered by the chain shift simulation only.
* **Routing rule of the clock roots.** The clock trees' root nets are routed
  with a non-default rule of double spacing. Sign-off's routing check holds
  them to the LEF's spacing, not to that rule's.
* **Fanout.** Neither the Liberty files nor the SDC set a fanout limit, so
  none was checked; slew and capacitance limits were.
* **Streams after power-up.** The bound of edge 19 after power-up
  (section 5) was checked by simulation of the RTL from twelve random
  register states in each of four reset cases at each ALU count, not on
  the netlists and not by a proof over every start state.
* **Glitch power.** Sign-off's power figures take their activity from a
  simulation without cell delays, so glitch power is not in them.
