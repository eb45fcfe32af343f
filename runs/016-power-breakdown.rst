=============================================
016 Power and cells by cause, release 1.0
=============================================

This run measures where the power and the placed cells of release 1.0 go,
as the starting point of the power and area recovery release. The layouts
of both levels were built again with ``make eco-top`` in a separate clone of
the release commit ea436c5 and came out with the cell counts of records
014 and 015 (tile 27,491 and top 35,063 placed cells). Sign-off's power
check then ran on each level's ECO layout:

::

    signoff run signoff/vxu_tile.toml --only power --out build/signoff/vxu_tile_power -j 4
    PASS  power        3 of 3 items passed, 478 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=13.342

    signoff run signoff/vxu.toml --only power --out build/signoff/vxu_power -j 4
    PASS  power        4 of 4 items passed, 223 s
            note: the power of vxu_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=21.011

A power run without the ``levels`` check counts the tiles at zero, so the
block is the top's own 21.011 mW plus 8 x 13.342 mW for the tiles, 127.745
mW, which is the 127.74 mW of the release record. Sign-off's per-instance
table (``power/instances.tsv``) gives internal, switching and leakage power
for every instance, so no timer run of its own was needed for the split.

Method
======

``scripts/own/cell_breakdown.py`` reads every stage's database of one level
(floorplan, placement, placement repair, clock tree, global route, routed,
ECO), names each added cell's cause by its instance name and the stage
where it first appears, and follows each added repeater along its nets to
the port or register where its path starts and ends. Hold cells are split
by stage and by path class (scan shift, scan enable, functional). The tile's
synthesized cells are given to units by the register names of the tile's
unit picture, and each logic gate to the unit that its outputs reach. The
script fails if an instance fits no class or unit, if the power table is of
another layout, or if the classes and the three kinds do not add up to
sign-off's total. Both levels ran with these commands, where ``BUILD`` is
the build folder of the release clone:

::

    scripts/own/cell_breakdown.py --level tile --build BUILD \
      --signoff BUILD/signoff/vxu_tile_power \
      --block-report BUILD/signoff/vxu_power/report.json
    scripts/own/cell_breakdown.py --by-class --build BUILD \
      --signoff BUILD/signoff/vxu_power \
      --tile-report BUILD/signoff/vxu_tile_power/report.json

    Sums: internal 7.972 mW, switching 5.185 mW, leakage 0.185 mW, classes 13.342 mW against sign-off's 13.342 mW.
    Sums: internal 12.611 mW, switching 8.218 mW, leakage 0.183 mW, classes 127.745 mW against sign-off's 127.745 mW.

Tile
====

The tile's placed cells and power by class are listed below. Each tile
figure counts eight times in the block, so the block share is 8 x the
class's power over 127.745 mW.

==========================================  ======  ========  =======  ==============
Class                                       Cells   Power mW  Tile     Block (x 8)
==========================================  ======  ========  =======  ==============
Registers                                   4,489   5.845     43.81%   36.60%
Combinational logic (synthesized)           17,462  3.633     27.23%   22.75%
Clock tree buffers                          385     1.886     14.14%   11.81%
Clock gates                                 48      0.044     0.33%    0.28%
Port buffers                                698     0.854     6.40%    5.35%
Setup repair, logic rebuilt (``remap``)     2,335   0.401     3.01%    2.51%
Setup repair, rebuffering                   81      0.042     0.31%    0.26%
Rebuffering in timing-driven placement      626     0.363     2.72%    2.27%
Hold cells after the clock tree, shift      591     0.127     0.95%    0.80%
Hold cells after the clock tree, func       383     0.084     0.63%    0.53%
Hold cells after global route, shift        241     0.029     0.22%    0.18%
Hold cells after global route, func         142     0.029     0.22%    0.18%
Hold cells in placement repair              5       0.000     0.00%    0.00%
Hold ECO                                    1       0.000     0.00%    0.00%
Scan port buffers                           4       0.003     0.02%    0.02%
Tie cells and other                         0       0.000     0.00%    0.00%
Tile                                        27,491  13.342    100.00%  83.55%
==========================================  ======  ========  =======  ==============

The functional hold rows include the scan enable (2 cells after the clock
tree, 1 after global route). The 2,335 ``remap`` cells are not additions:
placement repair rebuilt 1,692 cones of synthesized logic for timing, and
2,583 synthesized cells were gone by its end (327 after placement). The
tile's design repair added no cell outside timing-driven placement.

The synthesized cells by unit are listed below, in mW for each lane.

================================  ==========  ==========  ==========  ==========
Unit                              Registers   Registers   Logic       Logic
                                  lane 0      lane 1      lane 0      lane 1
================================  ==========  ==========  ==========  ==========
Operand unpack                    0.192       0.187       0.169       0.176
Integer ALU                       0.084       0.085       0.337       0.328
Multiply-add                      1.053       1.046       0.646       0.713
Activation                        0.463       0.461       0.528       0.491
Output conversion                 0           0           0.078       0.072
Operand and result registers      0.327       0.326       0.005       0.008
Delay lines and control           0.749       0.745       0.029       0.029
================================  ==========  ==========  ==========  ==========

The coefficient table draws 0.078 mW in its registers and 0.002 mW in
logic, and decode and reset 0.049 mW and 0.023 mW. All but 19 registers of
each lane sit behind a stage clock gate, but the sustained workload keeps
the stages busy, so the gated lane registers still draw 1.3 to 1.9 uW each.
The delay lines and control hold 469 registers per lane and draw 0.75 mW
per lane, 11.9 mW in the block.

Top
===

The top's placed cells and power by class are listed below, with the
tiles at the power of the tile's own run.

==============================================  ======  ========  =======
Class                                           Cells   Power mW  Block
==============================================  ======  ========  =======
Registers                                       5,692   7.413     5.80%
Combinational logic (synthesized)               9,099   1.660     1.30%
Clock tree buffers (tree builder and repair)    503     2.318     1.81%
Clock gates                                     145     0.039     0.03%
Port buffers                                    4,269   1.608     1.26%
Rebuffering in timing-driven placement          4,033   3.368     2.64%
Long-wire repeaters, global route (``wire``)    1,953   1.702     1.33%
Slew repair, global route (``load_slew``)       680     0.551     0.43%
Length and slew repair, other stages            487     0.129     0.10%
Setup repair                                    285     0.069     0.05%
Hold cells, stream inputs                       5,947   1.310     1.03%
Hold cells, column registers to stream outputs  1,076   0.713     0.56%
Hold cells, tiles to column registers           203     0.073     0.06%
Hold cells, scan shift (both clocks)            363     0.032     0.03%
Hold cells, other                               319     0.015     0.01%
Scan port buffers                               9       0.011     0.01%
Tiles (8 x 13.342 mW)                           8       106.733   83.55%
Block                                           35,071  127.745   100.00%
==============================================  ======  ========  =======

The block row counts the tiles as eight cells. The layout is record 014's,
and against record 013's layout the rebuffering in timing-driven placement
has 154 fewer cells (4,033 against 4,187) and the long-wire repeaters 35
fewer (1,953 against 1,988).

By kind
=======

The split of each level by kind is listed below, from sign-off's table. The
tiles' row is eight times the tile's own run.

==================  ==========  ==========  ==========  ==========
Level               Internal    Switching   Leakage     Total
==================  ==========  ==========  ==========  ==========
Tile                7.972       5.185       0.185       13.342
Tiles (x 8)         63.773      41.478      1.482       106.733
Top's own cells     12.611      8.218       0.183       21.011
Block               76.384      49.696      1.665       127.745
Share of block      59.8%       38.9%       1.3%        100%
==================  ==========  ==========  ==========  ==========

Registers draw mostly internal power (4.973 of 5.845 mW in the tile, 6.665
of 7.413 mW at the top), since every clock edge switches their clock pins.
The clock tree buffers and the repair buffers draw mostly switching power,
which is the wire and pin load that they drive. The exception is the
long-wire repeaters of the top, whose 1.469 of 1.702 mW is internal.

Causes
======

Stream pins of the tiles
------------------------

The tile's stream port buffers stand far inside the tile from their pins
(median distance from buffer to pin: ``e_in`` 79 um, ``w_in`` 38 um,
``e_thru`` 29 um, ``w_thru`` 78 um, ``e_res`` 144 um), so the tile's view
gives the stream pins the capacitance of that wire (``e_in`` 9 to 22 fF,
``e_res`` 17 to 32 fF). At the top this costs two kinds of repeater:

* 1,579 of the rebuffering cells of timing-driven placement drive a tile
  input pin (2.613 mW, 2.038 mW of it switching), most of them ``e_in``
  (802) and ``w_in`` (446). In 1,298 cases (2.501 mW) one buffer stands
  between a small inverter (982 of them INVxp33, 1,077 right after a
  register) and the pin, a median 4.1 um away, so the buffer drives the
  pin's capacitance rather than a long top wire. This rebuffering is the
  design repair that placement runs against slew, capacitance, fanout and
  length limits, not against slack. Placement's timing pass saw a worst
  slack of +65 ps.
* The 1,953 long-wire repeaters of global route (BUFx8 to BUFx12f) each
  stand within 3.1 um of a tile output pin and feed the column logic next
  to it. The global-route repair reported 2,655 nets into or over the
  tiles whose edges were too slow and 1,723 long wires, against 3 slew
  and no capacitance violations. The slow edge at the pin also explains
  their internal power.

Port buffers beside their registers
-----------------------------------

Of the top's 4,269 port buffers, 3,278 (1.124 mW) sit at pins whose first
register stands within 10 um of the pin: 1,581 inputs and 1,697 outputs,
all on the stream ports but two. Sign-off's electrical check asks for a
buffer at every port that switches, so these can be made smaller but not
removed. The tile's output buffers on the stream feedthroughs (256 cells,
0.489 mW per tile) drive the 4 fF load that the tile's budget sets. The
top's real load on the tile's output pins, read with the timer on the same
netlist, parasitics and activity as sign-off's power check, averages 1.3
fF, because each output pin drives a repeater beside it. The tile's budget
therefore counts 1.175 mW of switching in the block where the top's load
draws 0.366 mW.

Hold cells
----------

The hold cells of both levels draw 4.30 mW, 3.4% of the block (top 2.144
mW, tiles 8 x 0.270 mW). The stream inputs take 5,947 cells at the top
(1.310 mW), for the reason given in record 013, and the column registers to
the stream outputs 1,076 (0.713 mW). In the tile, the 836 hold cells on the
scan shift paths draw 0.157 mW in the functional workload (1.26 mW in the
block), because each scan input follows the output of the flop before it.

Rebuffering in the tile
-----------------------

The tile's 626 rebuffering cells of timing-driven placement drive nets of
mean fanout 15 to 18: 324 on register-to-register nets (0.256 mW), 239 in
the scan enable tree (0.001 mW) and 57 on stream inputs that feed both a
lane register and a feedthrough (0.097 mW). These are load splits, not long
wires.

Recoverable classes
===================

The classes that a change can reduce are listed below. The block power of
a tile class is 8 x its tile figure, and its cells are counted in all
eight tiles.

==================================  ======  ========  ==============================================
Class                               Cells   Block mW  Cause, and the change that reaches it
==================================  ======  ========  ==============================================
Top repeaters at the stream pins    3,532   4.315     Tile port buffers far from pins; move them
Hold cells, both levels             18,804  4.304     Input budgets and derates; scan shift order
Tile rebuffering, placement         5,008   2.904     Load splits at fanout 15 to 18; larger drivers
Top port buffers at registers       3,278   1.124     A buffer must stay; smaller buffers
Tile feedthrough output buffers     2,048   3.912     4 fF budget against a 1.3 fF load
==================================  ======  ========  ==============================================

The first three are the largest recoverable classes. Moving the tile's port
buffers to the pins would take most of the 3,532 top repeaters away, though
the switching of the pin wire then moves into the tile. The feedthrough
row is listed for its size but is an accounting change rather than a
saving: its switching stays, and only about 0.8 mW of it is budget that no
load draws. The clock tree buffers of the tile (11.81% of the block) and
the registers are larger still, but no change to them was measured here.

Not checked
===========

Glitch power is left out, as sign-off's note says. The cause of each added
cell is read from its name, its stage, its nets and the repair's totals in
the flow logs; the layout tool does not record which limit each buffer
met, so the slew, capacitance and length split is by structure. Units are
exact for registers and by majority of the loads for logic. The power runs
left out the placement check, so the cell counts were not compared with
sign-off's ``placed_cells`` figure here; they equal records 014 and 015. No
change was tried in this run, so the recoverable power is an upper bound.
