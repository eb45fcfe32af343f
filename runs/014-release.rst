==============================================
014 Column target, model check and release 1.0
==============================================

Run 013 left two own checks failing and one fix at the wrong depth: the
column branches were padded to a target 35 ps above the tiles' registers, a
gap measured on a build whose clock structure nets were timed without their
wires, and the block's timing model read up to 27.5 ps off the top's own
timing on two ``axi_clk`` setup arcs. This run takes the correction out,
finds the model check's cause, and signs off both levels with the release
bars from one ``make signoff`` of a clean checkout.

Column target
=============

``flow/vxu/post_cts.tcl`` now pads each column branch to its two tiles'
clock pin arrival plus the middle of the tile view's clock tree paths, with
no correction. The top was built again from the floorplan on the tile of
run 012 (the stages before the clock tree came out identical). The flat
figures below are from the own flat clock and timing checks at SS and FF on
sign-off's parasitics, the cells from ``make cell-breakdown``, and the slack
from sign-off.

=========================================  ============  ============
Figure                                     Run 013       Run 014
=========================================  ============  ============
``clk`` flops, flat (ps)                   501 to 545    493 to 534
``clk`` skew, flat (ps)                    44.2          40.2
Port registers from mean, flat (ps)        27.0          17.0
Tiles' registers, mean (ps)                516           520
Column registers, mean (ps)                535           508
Strip registers, mean (ps)                 532           510
``axi_clk`` flops, flat (ps)               507 to 540    486 to 511
``axi_clk`` port registers from mean (ps)  20.0          13.2
Hold cells, all                            8,623         7,908
Hold cells, stream inputs                  5,655         5,947
Hold cells, tiles to column registers      1,286         203
Hold cells, column registers to outputs    991           1,075
Top's placed cells                         36,137        35,063
Top's cell area (um2)                      4,909         4,837.5
Setup slack at SS, sign-off (ps)           +55.8         +119.2
Hold slack at FF, sign-off (ps)            +6.4          +6.3
Flat hold at FF, func (ps)                 -11.9         +2.5
Flat hold at FF inside the tiles (ps)      +7.4          +7.4
=========================================  ============  ============

The column registers now stand 12 ps ahead of the tiles' registers, close to
the 14 ps that record 013 estimated. The paths from the tiles into the
column registers, which had to be held back by the late columns, need 203
hold cells instead of 1,286, and the setup slack at SS doubles, since the
late capture had eaten into the paths from the columns into the tiles. The
stream inputs take 292 more hold cells, because their capturing registers
moved against the port registers' mean. The flat hold miss of run 013 on
``stream_e_in[483]`` is gone, and the worst flat hold end in the functional
mode is now ``scan_in[4]`` into a tile's scan input at +2.5 ps, inside the
tiles' own margin. The placed total of the block is 8 x 27,491 + 35,063 =
255,001 cells.

Model check
===========

The model check compares the block's Liberty model with the top's own
timing on every port arc. To turn a path report into a setup or hold figure
it takes the clock arrival at the last pin ahead of the library check, and
it skipped every row that held the word "clock", to pass over the timer's
own rows ("clock network delay", "clock reconvergence pessimism"). The
register file's byte clock gates are instances of ``u_clock_gate``, so at a
gate's enable the check took the arrival two buffers up the tree, about 25
ps early, and read the model as that much off. The setups of
``s_axi_wstrb`` and ``scan_en`` against ``axi_clk`` were the only worst
paths that end at such a gate. The check now skips only rows that begin
with "clock". On the same timing reports the model then agrees with the
top within 6.0 ps on every interface at SS and FF. The check's own bad
case (a model with one arc moved by 20 ps) is still refused.

Clean sign-off
==============

``make signoff`` ran once at commit 79f6572 from a clean clone with an empty
``build/`` (a link to an empty folder), with the release bars (``signoff
run --release``, nothing open). Both levels were built again from the RTL
and came out identical to the step-by-step builds: the tile's routed DEF
and LEF and the top's routed DEF have the same checksums, since each level
is laid out at its fixed thread count. The tile's sign-off ran beside the
top's layout, and the power runs of the idle and two-tile workloads beside
the top's sign-off.

The tile's sign-off gave ``SIGNOFF PASS vxu_tile`` with the release bars.
The top's gave ``SIGNOFF FAIL vxu`` on one item of its ``record`` check, with
every other check passing:

::

    FAIL  record       18 of 19 items passed, 0 s
          power_mw: 127.74, recorded as 21.011 (within 0.42)
    SIGNOFF FAIL vxu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's recorded figures had been renewed from a partial run (``--record
--only`` without the deck and function checks) that also left out the
``levels`` check, so its power counted the top's own cells without the eight
tiles. ``signoff run --record --only power,levels`` on the same layout wrote
127.74 mW, and the fix was committed as c3f4aaa, which changes no input of
any build step. The top's sign-off was then run again with the release bars
on the same clean build, at c3f4aaa, into a folder of its own:

::

    PASS  drc          3 of 3 items passed, 6090 s
          note: the deck ran on 149 of the die's 741 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=4837.5 power_mw=127.74 period_ns=0.909 setup_slack_ns=0.11917 hold_slack_ns=0.006323
    SIGNOFF PASS vxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of ``make signoff`` ran on the same build:

::

    pass  own-scan-shift
    pass  own-xcheck
    pass  own-vt-share
    pass  own-clock-tree
    pass  own-flat-timing
    pass  own-power-ratios
    pass  own-ir-sum
    FAIL  own-model-check
    FAIL tile view /var/cache/release-build/views/lib/vxu_tile_SS.lib is missing

The model check failed before it timed anything: it reads the tile's
Liberty from ``build/views``, which ``make signoff`` fills only after the
own checks, and its target did not name those files as prerequisites. In
the step-by-step build folder they were left from an earlier ``make
views``. c812d34 adds them, and ``make own-model-check`` then ran on the
same build and passed:

::

    SS: largest difference by interface, model minus top (ps)
      instruction        hold              41    352.44    346.34   +6.10  instr_valid
      AXI4-Lite inputs   hold              61    304.87    299.85   +5.02  s_axi_wvalid
      AXI4-Lite inputs   setup             61    -11.66    -12.33   +0.67  s_axi_araddr[11]
      scan               setup             43   -203.01   -203.16   +0.15  scan_in[37]
    FF: largest difference by interface, model minus top (ps)
      AXI4-Lite inputs   hold              61    230.74    227.91   +2.83  s_axi_arvalid
      instruction        hold              41    235.59    232.98   +2.61  instr_valid
    model check: PASS (limit 10 ps)

Every other interface agrees within 1.1 ps. The own checks' other figures
are: SLVT share 7.9% (tile) and 2.1% (top); idle 9.6 mW (7.6% of 127.7 mW)
and two tiles 38.9 mW (30.5%); drop summed over the levels at 1.25 times
full load 2.44% on VDD and 2.63% on VSS; flat clock and timing as in the
first table. ``make views`` built every listed view of both levels.

Sign-off figures
================

The main figures of both levels at the release are listed below, from the
sign-off reports of this run.

===================================  ==============  ==============
Figure                               ``vxu_tile``    ``vxu``
===================================  ==============  ==============
Setup slack, func, SS                +29.2 ps        +119.2 ps
Hold slack, func, FF                 +7.4 ps         +6.3 ps
Hold slack, shift, FF                +7.4 ps         +6.3 ps
Placed cells                         27,491          35,063
Cell area                            3,816 um2       4,837.5 um2
Full-load power at SS                13.34 mW        127.74 mW
Static drop, VDD and VSS             0.178%, 0.166%  1.773%, 1.934%
Clock skew                           22.7 ps         25.9 ps
Port registers from their mean, SS   5.8 ps          10.2 ps (clk)
DRC windows run                      36 of 64        149 of 741
DRC markers judged                   0               0
===================================  ==============  ==============

Not checked
===========

The deck ran on the windows listed above only, as sign-off draws them.
One ``make signoff`` from a clean checkout of the release commit c812d34
itself was not run here (record 015 runs it at ea436c5, whose build inputs
are the same). Its build inputs equal those of 79f6572; the top's
sign-off and the model check, the two items that failed, were run again on
the clean build. The model check's parser fix has no case of its own in CI,
which cannot build the views; the shifted-arc case still shows it refuse a
bad model.
