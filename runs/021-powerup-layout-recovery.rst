=====================================================================
021 Layouts of the power-up repair: synthesis, clock gates and power
=====================================================================

The layouts of record 020 (commit 85d8254) carried the tiles' ``busy``
output and lost figures that release 1.1 had met: block power 122.31 mW
against the release goal of 121.0, so ``SIGNOFF OPEN vxu``; the flat port
register spread 49.2 ps against the own check's 45 ps; the tile's SLVT
share 8.0% against release 1.0's 7.9%; the top's 2.7% against 2.1%. This
record gives the causes found, the changes, the trial runs and the clean
run of the delivered layouts. Power is sign-off's at SS on the sustained
run; each run is a ``make signoff`` on a clean checkout with an empty
``build/`` of its own.

1. Causes
=========

**Synthesis of the tile.** Synthesis counts a port budget on a real clock
from the clock's source, so an output loses the depth of the clock tree,
about 230 ps in the tile by its estimate; layout and sign-off count the
budgets from the registers' mean arrival. ``busy`` is the one tile output
with logic behind its registers and a budget that this loss put out of
reach: synthesis needed it 101 ps after the registers' edge, and the OR of
the valid bits takes 169 ps. It then missed the clock by 68 ps and built
the whole tile for the slower clock (22.9% LVT cells against 29.0% in
release 1.1). In the routed tile the same path had +93 ps.

**The top's busy paths.** Each tile's clock gate was placed as a free cell
and moved to its clock leaf only when the tree was built. Placement had put
tile 7's gate at y = 158 um, mid-die, and the last OR gate of its enable
beside it; after the move the path ran from the tile's ``busy`` pin at
y = 347 um down to that OR gate at y = 165 um and back up to the gate,
through seven SLVT repeaters, and the top's worst slack after the tree was
+12 ps on it. The power recovery after the tree, which keeps 40 ps, was
then taken back, and the top met timing with more SLVT cells.

**The late port registers.** The tree's move also set two gates down in a
crowded control channel, where legalization placed tile 4's gate 12 um and
tile 5's 16 um from their leaf. Their clock pins were then reached 9 and
19 ps after the other tiles' (309 and 319 ps at SS against 293 to 301),
and the reset registers and chain heads of those tiles stood up to 49.2 ps
from the flat port registers' mean.

2. Changes
==========

* **Synthesis-only budget of busy** (``constraints/vxu_tile_synth.sdc``,
  read by synthesis alone after the functional constraints): ``busy``
  keeps its 545 ps budget on a virtual clock of the period, which synthesis
  counts from the registers' edge, as layout does. Synthesis meets its
  estimate again, with 29.1% LVT cells. Synthesis now stops on any
  constraint line that it cannot run; a bad overlay naming an unset
  variable was refused.
* **Clock gates fixed at their leaves** (``flow/vxu/gate_sites.tcl``, at
  the floorplan after the taps): each tile's gate is fixed in the row under
  or over its leaf at the x of the tile's clock pin, so placement puts its
  enable logic beside it and no later legalization moves it.
* **Root buffer at the tile's clock port** (``flow/vxu_tile/clock_leaves.tcl``):
  where the tree builder hangs several branches on the clock port, one
  buffer beside the pin takes them all.
* **Threshold voltage recovery in the ECOs** (``flow/vxu_tile/eco.tcl`` and
  ``vt_recovery.tcl``): on sign-off's parasitics of the routed layout, each
  LVT or SLVT cell takes its RVT twin, or an SLVT cell its LVT twin, where
  the worst setup slack through it stays at or above 25 ps at the tile and
  30 ps at the top. Cells that drive clock pins are left out.

The RTL is unchanged (freeze at c3ff051).

3. Trial runs
=============

**Run A** (build inputs of 04496bf: synthesis-only budget and fixed gates).
The tile drew 13.290 mW (27,254 cells, 7.9% SLVT, setup +35.1 ps), more than
before although synthesis met its clock: the faster netlist has more LVT
cells, and the layout more SLVT. The top drew 16.01 mW of its own (28,691
cells, 2.0% SLVT), the block 122.33 mW. The gates stood at their leaves and
all eight tile pins were reached within 5 ps of each other, but 114 ps
after their gates instead of 45: the tree builder had hung two branches of
the tile's tree straight on its clock port, 12.6 fF of wires across the
tile, which the gate drove with a slew of 206 ps. The whole top was padded
to match, the flat insertion reached 636.9 ps (limit 600) and the port
spread 61.2 ps. The run was stopped after the own checks. Timed with the
layout tool on sign-off's parasitics of run A's routed tile, a threshold
voltage recovery down to 25 ps moved 4,531 more cells and, by sign-off's
power tables and activity, took the tile from 13.290 to 13.072 mW; the
tile's configuration cites that trial.

**Run B** (eda91b6: root buffer and the tile ECO's recovery). The tree
builder again hung two branches on the port, which now take the root
buffer. The tile's ECO moved 3,567 more cells to RVT and 298 SLVT cells to
LVT: 13.083 mW, 3.8% SLVT, setup +22.1 ps, hold +6.2 ps, ``SIGNOFF PASS
vxu_tile``. The flat clock check read the port registers within 15.0 ps of
their mean, a skew of 38.6 ps and insertions of 511 to 550 ps. The top had
28,805 cells and 3.5% SLVT, 717 of its SLVT cells repair buffers on the
broadcast buses to the tiles (``coef_data``, ``instr``, the scan ports),
with +50.9 ps of setup on sign-off's parasitics. The run was stopped
during the top's sign-off. A recovery at 30 ps on that top, timed with the
layout tool on sign-off's parasitics, moved 8,798 of 8,997 LVT and SLVT
cells and left 0.5% SLVT and +30.0 ps.

**Run C** (b66dd29: the top ECO's recovery), with ``--record``: the tile
is that of run B, cell for cell and to the last digit of its figures;
section 4 gives the top. On the tile views of run B the top's placement
and repair left fewer LVT and SLVT cells with room than on run B's: its
ECO moved 1,529 of 1,771 candidates to RVT and 36 SLVT cells to LVT (the
top's configuration cites the trial on run B's top, 8,798 of 8,997). Its figures were written to ``runs/signoff.csv``.

4. Clean run
============

``make signoff`` (with the release bars) ran on a clean checkout of
b66dd29 with an empty ``build/``. Commit 0b40100, which changes only
``runs/signoff.csv`` (the figures of run C, written by sign-off's
``--record``) and ``signoff/pending`` (the rows that these layouts close
taken out), was brought into that checkout by a fast-forward as the tile's sign-off
ended; no build input differs between the two commits.

* ``SIGNOFF PASS vxu_tile`` (28 passed, the record check against the figures of run C included).
* ``SIGNOFF FAIL vxu`` (29 passed, the record check against run C's
  figures included), failed on one item of ``goals``: the pending row of
  the power goal, under which nothing fails any more (120.55 mW against
  121.0). The top's sign-off had read ``signoff/pending`` when it started,
  before the fast-forward, so it judged the list of b66dd29. Run C's top
  failed on the same item alone. ``signoff run signoff/vxu.toml --only
  power,goals`` (the release bars refuse ``--only``) on the same build
  with the list of 0b40100 passed the power goal with no complaint of a
  pending row, but is no verdict: the other two goal items need figures of
  the checks it left out. One whole clean run with the present list is still to be
  made.
* Own checks: (run C) scan shift, four-state, SLVT share, flat clock tree and summed drop pass (2.348% VDD, 2.543% VSS at 1.25 times full load); the power ratios fail as listed (section 5); flat timing fails on hold at FF in the functional mode, -0.49 ps from ``stream_e_in[196]`` to ``u_west_column.arrive[196]``, where the top alone reads +9.1 ps (listed in ``signoff/pending``). Flat setup at SS is +21.3 ps (func, into tile 7's chain from ``scan_in[30]``), flat hold at SS +22.2 ps and at TT +15.1 ps. The flat shift-mode timing, the timing model check and the equivalence proof of the final netlists had not ended when this record was written and are not claimed.

Both levels' DEFs equal run C's byte for byte, and so do the tile's sign-off
figures. Against release 1.1 and the
layouts of 85d8254:

======================================  =============  =============  =============
Figure                                  Release 1.1    85d8254        b66dd29
======================================  =============  =============  =============
Tile placed cells                       26,936         26,960         27,057
Tile synthesized cells, LVT share       24,618, 29.0%  24,509, 22.9%  24,771, 29.1%
Tile SLVT share                         6.0%           8.0%           3.8%
Tile setup at SS, hold at FF (ps)       +26.9, +6.4    +39.9, +6.1    +22.1, +6.2
Tile power (mW)                         12.99          13.211         13.083
Tile clock insertion (ps)               238            224            220
Top placed cells                        29,062         29,190         28,805
Top SLVT share                          2.3%           2.7%           0.5%
Top setup at SS, hold at FF (ps)        +41.4, +10.0   +47.1, +5.6    +29.9, +9.1
Top's own power (mW)                    16.3           16.617         15.884
Block power (mW)                        120.21         122.31         120.55
Block placed cells                      244,550        244,870        245,261
Flat setup SS, hold FF (ps)             +26.9, +3.8    +25.4, +3.4    +21.3, -0.5
Flat port register spread (ps)          33.9           49.2           15.0
Flat skew, insertion (ps)               58.9, 583      67.6, 581      38.6, 550
Drop top VDD, VSS (%)                   1.70, 1.86     1.735, 1.897   1.713, 1.874
Drop tile VDD, VSS (%)                                 0.149, 0.160   0.165, 0.160
======================================  =============  =============  =============

In run C the gates drive their tiles' clock pins 40 ps after their own
clock, and the eight pins are reached at 291.7 to 297.5 ps at SS (85d8254:
293.3 to 319.2 ps). The worst drop of the top lies over tile 7 (VDD, 10.8 mV at 14.4,
367.0 um) and tile 6 (VSS, 11.8 mV at 14.4, 320.4 um); the tile's at
(92.0, 19.7) um for VDD and at its east edge (159.7, 22.7) um for VSS.
``runs/vxu.png``, ``runs/vxu_tile_units.png`` and the four drop maps in
``runs/`` are drawn from run C's layouts and sign-off tables, whose
figures the delivered run repeats.

The block places 245,261 cells, over the release's 245,000: the tile's
synthesis meets its clock and gives 262 cells more than the one that
missed it. The miss is listed in ``signoff/pending``.

5. Idle and two-tile power
==========================

Measured as in record 020 (``make own-power-ratios``, every stream word
changing), on the final netlists of run C:

==========  ===========  ==========  ==========  =======  =======
Run         Top's own    One tile    Block       Share    Target
==========  ===========  ==========  ==========  =======  =======
workload    15.884 mW    13.083 mW   120.547 mW  100%
idle        15.973 mW    1.299 mW    26.365 mW   21.9%    15%
two_tile    15.751 mW    1.317 mW    49.820 mW   41.3%    40%
==========  ===========  ==========  ==========  =======  =======

Both stay missed and listed in ``signoff/pending``. Idle, nearly all of the
block's power goes to the streams, which pass every cycle whatever the
block executes.

6. Not checked
==============

* Flat hold misses at FF by 0.49 ps on a stream input: the top's hold ECO
  pads the stream inputs on the top's own timing, whose port registers'
  mean differs from the flat one. A larger ECO margin for those ends, or
  padding them on flat timing, was not tried.
* Run B's top was not signed off; its figures above come from the flow,
  the own flat clock check and a timing of its ECO database.
* The recovery floors were set on one layout each and not varied.
* The tile's root buffer is added after the tree builder has run, where it
  hung several branches on the port; the builder's own root options were
  not tried.
