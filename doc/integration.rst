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
25 C, FF at 0.77 V and 0 C). SS and FF are signed off, and TT is provided
for chip-level estimates. ``make views`` builds them into ``build/views``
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
     - Sign-off's extraction of each level at each corner.
   * - SDC
     - ``sdc/``
     - Each mode (``func`` and ``shift``) at both levels, with the port
       budgets written against a named register near the mean arrival.

The block's model was compared with the top's own timing on every port arc
at SS and FF (``make own-model-check``, run 013). Stream, instruction, reset,
output and scan clock-to-output arcs agree within 6.0 ps. Two interfaces
are off by more than the check's 10 ps, with the model pessimistic: the
setup of ``s_axi_wstrb`` (by up to 24.8 ps at SS and 15.0 ps at FF) and of
``scan_en`` against ``axi_clk`` (27.5 ps at SS, 17.1 ps at FF). Both end at
the register file's byte clock gates; the cause has not been found, so the
check fails and the model is to be used with that margin.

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
stream port is registered at the edge of the block (Interface
Specification, section 3).

The instruction, AXI4-Lite, clock, reset and scan pins are on the south edge
on M5, with ``clk`` and ``axi_clk`` at its centre.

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
(sign-off's mean arrival at the port registers, and flat timing for the
range over all flops, run 013). The port budgets of section 9 count from
the mean arrival. The chip's tree should deliver each clock to its pin early
enough that this mean lines up with the neighbouring slices' port
registers.

===========  ======  ================  ================  ===================
Clock        Corner  Port registers,   All flops (flat)  Port registers from
                     mean arrival                        their mean (flat)
===========  ======  ================  ================  ===================
``clk``      SS      500.5 ps          501 to 545 ps     27.0 ps
``clk``      FF      306.3 ps
``axi_clk``  SS      491.4 ps          507 to 540 ps     20.0 ps
``axi_clk``  FF      297.6 ps
===========  ======  ================  ================  ===================

5. Resets
=========

``rst_n`` and ``axi_rst_n`` are active low and synchronous. The chip's reset
controller must assert and release each one on a rising edge of its own
clock, because they are registered without a synchronizer. A core reset
needs at least two ``clk`` edges, and an AXI reset one ``axi_clk`` edge. The
two resets are independent, and the streams keep passing through either of
them. The discarded instructions, the first accepting edges and the state
that each reset clears are given in the Interface Specification, sections
9.1 and 9.2.

6. Scan
=======

The scan ports are ``scan_en``, ``scan_in[40:0]`` and ``scan_out[40:0]`` on
the south edge. Chains 0 to 31 run through the tiles, chains 32 to 39 through
the top's core-domain flops and chain 40 through its ``axi_clk`` flops
(Interface Specification, section 10). In shift, ``scan_en`` is held high,
which forces every clock gate on, and both clocks run at 100 MHz. In
functional operation ``scan_en`` must be held low.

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
the figures below at SS on the sustained run (runs 012 and 013); the maps
are ``runs/drop_vxu_VDD.png``, ``runs/drop_vxu_VSS.png`` and the tile's
``runs/drop_vxu_tile_VDD.png`` and ``runs/drop_vxu_tile_VSS.png``.

=======  ================  ================  ==================================
Level    VDD               VSS               Worst point
=======  ================  ================  ==================================
Top      1.776%            1.937%            supply pins of tiles 7 and 6 at
                                             x = 14.4 um, near the north end
Tile     0.178%            0.166%            clock buffers at x = 134.4 um,
                                             y = 13.5 to 13.8 um in the tile
Summed   2.442%            2.628%            at 1.25 times full load
=======  ================  ================  ==================================

The block draws 128.0 mW at full load on the sustained run, of which the
eight tiles take 106.7 mW and the top's own cells 21.3 mW. Idle it draws
9.7 mW (7.6% of full load, target 15%), and with two tiles busy 39.1 mW
(30.5%, target 40%), all at SS from sign-off's power of the final netlists
(runs 012 and 013, ``make own-power-ratios``).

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

Inputs are driven by a ``BUFx4_ASAP7_75t_R``. Outputs drive 4 fF on the
streams and 10 fF elsewhere. The reset budgets are the project's own and
follow the instruction and AXI ports. ``scan_en`` is held at 0 by case
analysis in the functional mode. In the shift mode every port has 3.0 ns in
and out of the 10 ns period.
