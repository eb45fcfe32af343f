=====================================================================
019 Setup margin, clock tree and threshold voltages, and release 1.1
=====================================================================

Record 018 left two release targets missed: the tile's setup margin
(+15.0 ps against +20) and the block's full-load power (122.52 mW against
121.0). This record closes both at their causes, fixes a spacing fault
that the top's deck found in the first clean run, and gives the clean
``make signoff`` of 0171acb, whose build inputs the later commits share,
with the one release target that it leaves open. Sign-off figures come from
``signoff run`` on the ECO layouts (``--only`` where named), power at SS on
the sustained workload; each tile figure counts eight times in the block.
The step-by-step builds were made in separate clones of the repository,
each with its own ``build/``.

1. Tile setup margin
====================

The tile's worst path at SS ran from ``instr_valid`` through the decode
logic into the decoded instruction register, where hold repair had put an
HB3 delay cell before each register. Hold repair keeps the setup margin of
the layout flow (10 ps), and the path's input budget leaves little room
between its setup and hold windows, so the padding took the path to
+15.0 ps. Setup repair at a margin of 20 ps (record 018) cured it with 208
cells more per tile. Hold repair now keeps 20 ps of setup at the ends that
it pads (``HOLD_REPAIR_SETUP_MARGIN``, ``flow/vxu_tile/hold_repair.tcl``),
while setup repair keeps the flow's 10 ps. The change was built on commit
02c746c:

==============================  ==============  ==============
Figure                          Record 018      02c746c
==============================  ==============  ==============
Tile placed cells               26,842          26,680
Tile setup at SS (ps)           +15.0           +39.5
Tile hold at FF (ps)            +6.4            +6.2
Tile power (mW)                 13.308          13.275
Top placed cells                28,854          29,015
Top setup at SS (ps)            +27.9           +48.7
Top hold at FF (ps)             +6.6            +7.0
Top's own power (mW)            16.055          16.046
Block power (mW)                122.52          122.25
==============================  ==============  ==============

Hold repair now leaves the ends where setup has less than 20 ps alone, so
the tile has fewer hold cells; the routed tile read +5.4 ps of hold, and the
hold ECO padded its 7 ends under 6 ps. The tile's full sign-off on that
build gave ``SIGNOFF PASS vxu_tile`` (27 passed, run with ``--record``
instead of the release bars). The top was run with ``--only
placement,slack,power,levels,routing,ir --record``, and ``runs/signoff.csv``
was renewed from both.

2. First clean run (commit f413181)
===================================

One ``make signoff`` ran on a clean checkout of f413181, the layouts of
section 1 with the power goal still listed in ``signoff/pending``, with an
empty ``build/``. The tile passed with the release bars:

::

    SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top failed two checks. The goal was the expected one, since a pending
item is open under the release bars. The deck, which had not run on a
release 1.1 top before, found one marker:

::

    FAIL  drc          3 of 4 items passed, 2131 s
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (170.74, 278.86) in vxu; stock blocks have none
          note: the deck ran on 149 of the die's 741 windows; --seed draws others
    FAIL  goals        2 of 3 items passed, 0 s
          fail power_mw: 122.25 (at most 121) [open: ...]
    SIGNOFF FAIL vxu (not signed off): 28 passed; failed: drc, goals; not applicable: frozen, antenna, rebuilt, faults

The marker lies 60 nm inside the east edge of tile 5. A vertical M3 wire of
the top ran inside the tile's outline from y = 266.6 to 278.85 um, 34 nm
from the edge, and its via to M4 stood 19 nm diagonally from the corner of
the tile's own M3 under one of its M4 side pins. The tile's abstract
obstructs M1 and M2 over its whole outline, but its M3 obstructions
followed the tile's own shapes, so the top's router found tracks in their
gaps: the top of f413181 had 609 pieces of M3 within 0.3 um of the tiles'
side edges, 292 um in all, and 664 M3 shapes inside the tiles' outlines.
The router keeps its own spacing to the abstract's shapes, but the deck's
corner-to-corner rule is not among them.

No tile pin lies on M1 to M3, and the top has no reason to route inside a
tile there, so ``flow/vxu_tile/open_pins.py`` now obstructs these layers
over the whole outline (it stops if one of them carries a signal pin). On
a step-by-step build with the tile of section 3, the top then routed with
no router marker and no M2 or M3 shape inside a tile, and its ``routing``,
``lvs``, ``slack``, ``power`` and ``drc`` checks passed; the clean run of
section 4 passed its deck too.

The rest of that clean run passed: every own check, the functional path
report and the views. It ran from 19:36 to 21:02.

3. Full-load power: clock tree and threshold voltages
=====================================================

Record 017 counted three attempts at the power goal. This is the fourth.
The tile of section 1 draws 13.275 mW: registers 5.565 mW, logic 5.100 mW,
clock tree 1.973 mW (internal 0.819, switching 1.144), port buffers
0.527 mW, hold cells 0.066 mW and clock gates 0.044 mW, by sign-off's
per-instance power. Three causes were found that a layout change reaches:

* **Leaf buffers.** The tree had 333 leaf buffers for 4,489 registers, 13 on
  average, while the tree builder's slew aim allows up to 32. The cluster
  diameter of 25 um had bound them. At 50 um the tree has 234 leaves and
  296 buffers in all (392 before).
* **Threshold voltage of the leaves.** The tree is built of LVT buffers to
  keep its insertion short (record 001). The library's internal power of an
  RVT BUFx8 is about 14% under that of the LVT one at the same slew and
  load (0.543 against 0.634 in the first entry of the SS tables), for a few
  ps more delay on every leaf alike. ``flow/vxu_tile/clock_leaves.tcl``
  moves each leaf buffer to its RVT twin after the tree is built, before
  the port budgets are read.
* **Threshold voltage of the logic.** Setup repair picks each cell's
  threshold voltage for slack and area, and left 10,772 LVT and 3,662
  SLVT cells outside the registers, port buffers and clock tree of tile C
  below, many on paths with room to spare. Besides leaking
  more, they draw more internal power at each switching than their RVT
  twins (for a scan flop's clock pin, 0.421 in LVT and 0.488 in SLVT
  against 0.400 in RVT). ``flow/vxu_tile/vt_recovery.tcl`` moves each LVT
  or SLVT cell outside the clock network to RVT after setup repair, those
  with the most slack first, and takes a move back if the worst setup slack
  through the cell falls under 30 ps, 10 ps over the release's margin for
  the wires to come. It tried 8,606 cells, kept 4,275 moves and took back
  4,329. The flow's own power recovery had been tried at the tile in
  record 017 and had sped cells up instead.

The tile at each step, from step-by-step builds:

===============================  =========  =========  =========  =========
Figure                           A          B          C          D
===============================  =========  =========  =========  =========
Clusters of 50 um                no         yes        yes        yes
RVT leaves                       no         no         yes        yes
RVT logic above 30 ps            no         no         no         yes
Tile power (mW)                  13.275     13.166     13.110     12.987
Clock tree (mW)                  1.973      1.813      1.722      1.724
Placed cells                     26,680     26,797     26,988     26,936
Hold cells                       558        728        871        810
Insertion, sign-off mean (ps)    197.3      217.4      237.3      237.7
Setup at SS (ps)                 +39.5      +33.9      +30.9      +26.9
Hold at FF (ps)                  +6.2       +6.9       +5.7       +6.4
===============================  =========  =========  =========  =========

Wider clusters make each leaf slower, so the tile's insertion rose by
40 ps over A, 18 ps over the plan's share of 220 ps (specification,
section 9), and its input ports then needed more hold cells. The top's
tree absorbs the difference; design review DR-19 records the change of the
clock budget.

The top on these tiles:

=====================================  =======  =======  =======  =======  =======  =======
Figure                                 on A     on C     on C     on D     on D     on D
=====================================  =======  =======  =======  =======  =======  =======
Top tree's skew bound (ps)             40       40       0        0        0        0
Hold ECO margin (ps)                   7        7        7        7        9        10
Placed cells                           29,015   33,141   28,825   28,809   28,890   28,959
Top's own power (mW)                   16.046   18.179   16.261   16.192   16.195   16.205
Setup at SS (ps)                       +48.7    +33.6    +36.4    +30.5    +30.5    +30.5
Hold at FF (ps)                        +7.0     +5.6     +7.0     +4.7     +5.1     +6.0
Block power (mW)                       122.25   123.06   121.14   120.09   120.09   120.10
=====================================  =======  =======  =======  =======  =======  =======

On tile C the top's tree builder, allowed 40 ps of skew, put skew on
purpose into the column branches, and the setup repair after the tree then
mended the hold that this skew cost with 6,015 plain buffers (BUFx2 and
BUFx4, which the hold repair's delay cells would have replaced): 4,100
cells and 2.1 mW more. A bound on skew on purpose alone, with the overall
bound kept, left the tree as it was. With the skew bound at 0 the tree has
no skew on purpose and the top is as before. The top's hold ECO pads the
ends under its margin in its own timing, and sign-off read the stream
inputs up to 4 ps worse there (the two time the port budgets from
different reference registers, record 017): at 7 ps the top read +4.7 ps
at FF, under the release's +5 ps, and the margin is now 10 ps.

The block on tile D draws about 120.1 mW against the goal of 121.0 mW, with
8 x 26,936 + 28,959 = 244,447 cells against 245,000, on a step-by-step
build. The power goal's row left ``signoff/pending``, and the clean run
below judged the goal on the same layouts with the abstract of section 2:
120.21 mW and 244,550 cells.

4. Clean runs of 0171acb and 314f628
====================================

One ``make signoff`` ran on a clean checkout of 0171acb, with ``build/`` a
link to a new, empty folder and a copy of the lock beside the checkout, at
``NUM_CORES=8`` (layout threads fixed at 4 for the tile and 8 for the top,
sign-off at ``-j 8``). Nothing was run by hand inside that build before the
command ended. It ran from 20:53 to 21:58 on this machine and passed in one
go (exit status 0), with ``signoff/pending`` empty. The tile, with the
release bars:

::

    PASS  mutants      2 of 2 items passed, 617 s
    PASS  drc          3 of 3 items passed, 637 s
          note: the deck ran on 36 of the die's 64 windows; --seed draws others
          note: 25207 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, with the release bars and the release's goals judged:

::

    PASS  slack        36 of 36 items passed, 55 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  clocks       16 of 16 items passed, 672 s
    PASS  drc          3 of 3 items passed, 1428 s
          note: the deck ran on 149 of the die's 741 windows; --seed draws others
          note: 258985 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
          (bench_results_per_cycle 16, at least 16; die_area_um2 70214, at most 70214;
           power_mw 120.21, at most 121)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks followed, each with a pass, then the functional path report
and the views:

::

    pass  own-scan-shift
    pass  own-xcheck
    pass  own-vt-share
    pass  own-clock-tree
    pass  own-flat-timing
    pass  own-power-ratios
    pass  own-ir-sum
    pass  own-model-check
    pass  own-equivalence-final

Their main lines:

::

    level    cells   RVT %   LVT %  SLVT %
    tile     26936    74.8    19.2     6.0
    top      29062    91.2     6.5     2.3
    clock     flops in tiles  min ps  max ps  skew ps port regs port mean port spread
    axi_clk    1122        0   512.9   550.3     37.5      1122     532.8        19.9
    clk       40482    35912   524.2   583.1     58.9      4203     544.3        33.9
    mode   corner check   flat ps  into ps   out ps   top ps  tile ps
    func   FF     hold        3.8     23.5     28.9     10.0      6.4
    func   SS     setup      26.9     85.2    150.0     41.4     26.9
    shift  FF     hold       10.3     98.6     98.6     10.0      6.4
    workload    top own mW   tile mW  block mW  share %  limit %
    workload        16.312    12.987   120.208    100.0
    idle             7.677     0.202     9.295      7.7       15
    two_tile         9.547     0.228    36.887     30.7       40
    rail       top %  tile %   sum %  x1.25 %  limit %
    VDD        1.705   0.168   1.872    2.340      3.0
    VSS        1.864   0.178   2.042    2.553      3.0
    FF: AXI4-Lite inputs hold, model minus top +7.66 ps (s_axi_araddr[4]), largest
    model check: PASS (limit 10 ps)

The worst functional paths (``make own-functional-paths``) are those over
all paths at every level and flat but two: the top's hold over all paths
(+10.0 ps) ends on a scan input of the register file, and its function's
own worst is +10.9 ps on ``stream_w_in[34]``; the tile's hold over all
paths (+6.4 ps) is a shift path in the coefficient table, and its
function's own worst is +6.8 ps on ``coef_data[61]``. Setup: tile +26.9 ps
(lane 1's ALU operation register into the integer result), top +41.4 ps
(dispatch idle counter), flat +26.9 ps (in tile 0). Flat hold: +3.8 ps on
``stream_w_in[34]`` into the east column's arriving register.

Sign-off's comparison of the tile's netlist with the RTL now leaves 61 of
13,859 compare points to random runs (record 018: 187); the own
equivalence proof covers them.

Against record 018 (step-by-step build of 6eca293) and release 1.0
(record 015):

==========================================  ========================  ========================  ========================
Figure                                      Release 1.0               Record 018                Release 1.1
==========================================  ========================  ========================  ========================
Block power at SS, full load (mW)           127.745                   122.517                   120.208
Tile power (mW)                             13.342                    13.308                    12.987
Top's own power (mW)                        21.011                    16.055                    16.312
Block power, idle (mW)                      9.648                     9.404                     9.295
Block power, two tiles (mW)                 38.925                    37.541                    36.887
Placed cells, tile                          27,491                    26,842                    26,936
Placed cells, top                           35,063                    28,854                    29,062
Placed cells, block                         255,001                   243,590                   244,550
Setup at SS, tile / top / flat (ps)         +29.2 / +119.2 / +29.2    +15.0 / +27.9 / +27.9     +26.9 / +41.4 / +26.9
Hold at FF, tile / top / flat (ps)          +7.4 / +6.3 / +2.5        +6.4 / +6.6 / +3.4        +6.4 / +10.0 / +3.8
Drop at full load, top VDD and VSS          1.77% and 1.93%           1.74% and 1.91%           1.70% and 1.86%
Drop at full load, tile VDD and VSS         0.18% and 0.17%           0.15% and 0.17%           0.17% and 0.18%
Summed drop at 1.25 x, VDD and VSS          2.44% and 2.63%           2.37% and 2.59%           2.34% and 2.55%
SLVT share, tile and top                    7.9% and 2.1%             6.8% and 0.8%             6.0% and 2.3%
Port registers from their mean, flat (ps)   17.0                      23.7                      33.9
Clock insertion, flat (ps)                  493 to 534                486 to 535                524 to 583
==========================================  ========================  ========================  ========================

Every target of the release is met but one: the top's SLVT share is 2.3%
against release 1.0's 2.1%. On the recovered tiles the top's worst slack
after its tree (31.3 ps at the placement's parasitics) is under the floor
of its power recovery (40 ps), and the recovery, which first speeds cells
up towards the floor, is then taken back whole; on the tiles of record 018
it had cut the top's share to 0.8%.

The attempt at it: the tile's threshold voltage recovery, applied at the
top too (commit 314f628), moved 1,683 cells to RVT and read 1.4% SLVT, 29,435
cells, +38.5 ps setup and +6.6 ps hold on a step-by-step build. Its clean
run (``make signoff`` of 314f628, started at 21:51) passed the tile and
failed the top's ``clocks`` check:

::

    FAIL  clocks       15 of 16 items passed, 615 s
          fail port_skew/func/SS/clk: 0.06121 ns (at most 0.04545), u_dispatch.fields_q[18]$_DFFE_PP_/CLK at 0.5414, mean 0.6026; 42 of 4139 port registers over
    SIGNOFF FAIL vxu (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The recovery knows the clock network by the tree builder's names
(``clkbuf*``) and by the clock gates, which covers the whole tree of the
tile. The top's own trunk, leaf, column and padding buffers have names of
their own, and the recovery had moved them to RVT: their delays, and the
padding that balances the columns against the tiles, no longer held. The
change was taken back, so that the build inputs of the later commits equal
those of 0171acb, and the miss is listed in ``signoff/pending`` with this
cause. The row was added after the clean run; the ``lock`` check was run
with it and passed.

A second attempt keeps every cell that drives a net of the clock network,
found from the nets' signal type (CLOCK, which the tree builder and the
top's own trunk give their nets), and runs the recovery at the top too
(commit cacd30e). On a step-by-step build the tile was unchanged (the same
4,275 cells moved), and the top had 0.5% SLVT cells, 1,318 cells moved to
RVT, 29,273 cells, +29.7 ps of setup and +10.0 ps of hold, and sign-off's
``clocks`` check passed. Its clean run was started twice: the first
stopped when the machine's disk filled (the tile's bench could not be
built). The second gave ``SIGNOFF PASS vxu_tile`` (28 passed) and
``SIGNOFF PASS vxu`` (30 passed) with the release bars (block 120.15 mW,
29,273 top cells, setup +29.7 ps, hold +10.0 ps), but one own check
failed:

::

    FAIL SS s_axi_araddr[4] hold (axi_clk): model 356.27 ps, timed 342.27 ps, +14.00 ps
    model check: FAIL (limit 10 ps)

The block's timing model read the hold of an AXI4-Lite input 14.0 ps more
optimistic than the top's own timing (0171acb: 7.7 ps at most). The cause
was not found before this release was landed. That change is therefore
not in release 1.1 and was taken back on main; it stands as the next step
for the open item, together with the model check's miss.

``runs/signoff.csv`` was renewed afterwards with ``--record`` from the
clean build (``--only placement,slack,power,routing`` at the tile and
``--only placement,slack,power,levels,routing,ir`` at the top, each into a
folder of its own). The pictures ``runs/vxu.png`` and
``runs/vxu_tile_units.png`` and the drop maps were drawn from the same
build.

5. Timing views, one corner a session
=====================================

The tile's views are written by one run for each corner
(``make abstract-tile``), and the block's model likewise
(``flow/views/model.tcl``), so that no corner's delays reach another's
view. On the build of 02c746c the clock-to-output of ``e_res[0]`` reads
390.7 ps at SS, 280.2 ps at TT and 216.4 ps at FF in the three views (first
entry of each table), so the fast view carries the fast delays.
