==========================================================================
020 Streams after power-up, scan enable in shift, and power with streams
==========================================================================

A departing stream half could carry a stale result from power-up until
the first core reset, and no mode timed ``scan_en`` to its sinks. This
record gives the causes and fixes, the layouts of both levels built again
from the mended RTL, and the idle and two-tile power measured with every
stream word changing. Sign-off figures come from ``signoff run`` on the ECO
layouts, power at SS. Each layout was built by ``make signoff`` in a clean
checkout with an empty ``build/`` of its own.

1. Streams after power-up
=========================

The departing register of each stream column takes a tile's result in
place of the passing half when that tile's result write enable is set.
The write enables, like the lanes' valid bits, are cleared only by the
core reset and are clocked by the tile's gated clock. The gate was enabled
by the reset terms, the tile's valid bit and its activity counter, none of
which knows what the tile's pipeline holds at power-up. When the counter
ran out with a write enable set, the tile's clock stopped and the column
merged the stale result register into every passing word until a core
reset opened the gate again. A reset then let the frozen valid bits reach
the write enables one edge before the tile's reset register cleared them.

Each tile now has an output ``busy`` (its decode register or a lane holds
a valid bit or a result write enable), and the top's gate enable includes
it. In operation ``busy`` is high only inside an instruction's window, so
no window of the Interface Specification changes. After power-up it keeps
the tile clocked until the pipeline has drained. The latest stale write is
then one that an instruction register set at power-up dispatches at edge
0: its result reaches the departing register at edge 18, so the departing
words are known from edge 19 (14 with one ALU), whatever ``rst_n`` does.
Section 3.1 of the Interface Specification states that bound.

The power-up bench (``tb/vxu_powerup_tb.sv``, ``make ci-powerup``) starts
the RTL from random register states, twelve seeds a case, with no
instruction and new words on both streams at every edge, and checks every
departing half from the bound on. The worst edge at which a half was wrong,
over the seeds, and the seeds that failed:

===========================  ============  ==========  ============  ==========
Case                         Before, two   After, two  Before, one   After, one
===========================  ============  ==========  ============  ==========
rst_n low at edges 0 and 1   2, none       2, none     2, none       2, none
rst_n low at edges 0 to 4    2, none       2, none     2, none       2, none
rst_n pulsed at 40 and 41    42, 6 of 12   18, none    42, 6 of 12   13, none
rst_n high throughout        100, 6 of 12  18, none    100, 5 of 12  13, none
===========================  ============  ==========  ============  ==========

The columns name the ALUs per lane. With ``rst_n`` low from the first edge
the last wrong half is at edge 2, inside the bound, so no seed fails; the
reset then clears the pipeline before the gate can close.

Before the fix a half stayed wrong from power-up to edge 42 when the core
was reset at edges 40 and 41, and to the end of the run (edge 100) without
a reset, for example:

::

    mismatch edge=19 stream=e_out lane=9 half=0 seen=00000000 expected=30a952d0
    wrong half stream=e_out lane=9 half=0 first=5 last=41 edges=28

``make ci-powerup-bad`` shows the bench failing on the RTL without the
tiles' term in the gate enable, and on a ``busy`` that ignores the lanes.
The second is the one mutant that sign-off's mutant check leaves alive at
the tile, since sign-off's bench starts every run from reset; the power-up
bench fails it in 23 of 96 runs.

2. Scan enable in the shift mode
================================

The functional constraints hold ``scan_en`` at 0 and the shift constraints
held it at 1, so no mode timed its paths to the scan flops' and clock
gates' SE pins. The shift constraints of both levels now leave it free,
with the shift budget of 3.0 ns at the top and 4.0 ns at the tile in the
10 ns period. Each flop is then timed from both its data and scan inputs.
Sign-off records one constraint fewer at each level (the case analysis),
and times 4,539 more endpoints at the tile (23,383) and 5,845 more at the
top (38,939). The worst shift setup is then a path from ``scan_en``:
+1,734 ps at the tile and +5,067 ps at the top, at SS.

The hold of ``scan_en`` to its sinks is the thinnest shift figure. The
clean run of 22e43bf (section 4) read +3.3 ps at the top alone at FF, from
``scan_en`` to the SE pin of a register file flop
(``u_regfile.g_entry[0].g_byte[1].entry_byte[1]``), and -2.2 ps on the same
path in the own flat timing check, whose port budgets count from a register
mean that includes the tiles' registers. It was the only end under 8 ps in
flat shift timing at FF. The hold ECO of both levels timed the functional
constraints alone, in which ``scan_en`` is held at 0, so it never saw these
paths, though the repair after the tree frees ``scan_en`` and pads them.
The ECO now frees ``scan_en`` in the same way (``flow/vxu_tile/eco.tcl``),
and pads every such end under its margin (6 ps at the tile, 10 ps at the
top). Section 4 gives the clean run with that change.

3. The busy output's budget
===========================

Synthesis counts its estimate of the clock tree against the tile's output
budgets. With ``busy`` at 545 ps out, the path from the lanes' valid bits
to ``busy`` missed the clock in that estimate by 68 ps, and synthesis
built the whole tile slower than before: 22.9% LVT cells against 29.0% in
release 1.1, the clock missed by 7.4%. The layout then met timing with
more SLVT cells (8.0% against 6.0%), and the tile drew 13.211 mW against
release 1.1's 12.99.

A second clean run (commit 212072d) budgeted ``busy`` at 400 ps out. There
synthesis met its estimate with 3 ps to spare and 28.4% LVT cells, but the
tile's layout drew 13.365 mW (11.6% SLVT cells), and the top, left with
the rest of the period, missed setup by 34 ps on the path from tile 6's
``busy`` to its clock gate's enable, and shift hold by 4.1 ps. The run was
stopped after sign-off of both levels and the budget taken back to 545 ps
(commit 47924ea); its build was not kept. The tile's extra power at 545 ps
thus does not come from the budget alone: two layouts of the same RTL
differ by that much.

4. Clean runs
=============

Each run below is a ``make signoff`` with ``SIGNOFF_FLAGS=`` (sign-off
without the release bars, since ``signoff/pending`` lists release targets
that these layouts miss) on a clean checkout with an empty ``build/``.

* ad0fdda, the mended RTL and constraints: ``SIGNOFF FAIL vxu_tile`` on
  ``record`` alone, since ``runs/signoff.csv`` still held the figures of
  release 1.1, and ``SIGNOFF FAIL vxu`` on ``levels`` (the tile's verdict),
  ``goals`` (122.31 mW against 121.0) and ``record``. The csv was renewed
  with ``--record`` from this build (commit 59a40c6). A second sign-off of
  the same build was cut off when its machine stopped.
* 212072d, ``busy`` at 400 ps: section 3.
* 22e43bf, whose build inputs equal those of ad0fdda, on a new machine:
  ``SIGNOFF PASS vxu_tile`` (28 passed) and ``SIGNOFF OPEN vxu`` (29
  passed, open: ``goals``, listed in ``signoff/pending``). Every figure
  equals that of the ad0fdda run, cell for cell and to the last digit of
  power and slack. Own checks: scan shift, four-state, SLVT share, summed
  drop, timing model and equivalence pass; the flat clock tree (port
  register spread 49.2 ps against 45), flat timing (shift hold -2.2 ps,
  section 2) and power ratios (section 5) fail.
* 85d8254, the hold ECO freeing ``scan_en`` (section 2):
  ``SIGNOFF PASS vxu_tile`` (28 passed) and ``SIGNOFF OPEN vxu`` (29
  passed, open: ``goals``). The tile is unchanged (the same four ends
  padded). The top's ECO padded 323 ends against 317, six of them SE pins,
  and places six cells more. Own checks: all pass but the flat clock tree
  (49.2 ps) and the power ratios; flat timing now passes.

======================================  =============  =============  =============
Figure                                  Release 1.1    22e43bf        85d8254
======================================  =============  =============  =============
Tile placed cells                       26,936         26,960         26,960
Tile SLVT share                         6.0%           8.0%           8.0%
Tile setup at SS, hold at FF (ps)       +26.9, +6.4    +39.9, +6.1    +39.9, +6.1
Tile power (mW)                         12.99          13.211         13.211
Top placed cells                        29,062         29,184         29,190
Top SLVT share                          2.3%           2.7%           2.7%
Top setup at SS, hold at FF (ps)        +41.4, +10.0   +47.2, +3.3    +47.1, +5.6
Top's own power (mW)                    16.3           16.617         16.617
Block power (mW)                        120.21         122.31         122.31
Flat setup SS, hold FF func (ps)        +26.9, +3.8    +25.4, +3.8    +25.4, +3.8
Flat hold FF shift (ps)                 n/a            -2.2           +3.4
Flat port register spread (ps)          33.9           49.2           49.2
Drop top VDD, VSS (%)                   1.70, 1.86     1.735, 1.897   1.735, 1.897
======================================  =============  =============  =============

In release 1.1 the shift mode held ``scan_en`` at 1, so its flat shift
hold is not comparable. The port registers of the flat clock check are the
ends of paths from the block's inputs and the starts of paths to its
outputs, the tiles' chain heads and reset registers among them. Their
spread is set by tile 5, whose registers there are clocked up to 49.2 ps
after the mean (the tile's reset register ``rst_q`` and the first flops of
its chains), and tile 4. The tile's own insertion fell from 238 to
224 ps against release 1.1, so the late arrival lies in the top's tree to
those tiles or in the tiles' branches to those registers; it was not
traced further.

5. Idle and two-tile power with the streams changing
====================================================

The testbench's idle and two-tile runs now drive every stream word new in
every cycle, as the workload run does. Power is sign-off's at SS on the
final netlists with extracted parasitics (``make own-power-ratios``), from
the clean run of 22e43bf:

==========  ===========  ==========  ==========  =======  =======
Run         Top's own    One tile    Block       Share    Target
==========  ===========  ==========  ==========  =======  =======
workload    16.617 mW    13.211 mW   122.31 mW   100%
idle        16.637 mW    1.344 mW    27.39 mW    22.4%    15%
two_tile    16.524 mW    1.364 mW    51.13 mW    41.8%    40%
==========  ===========  ==========  ==========  =======  =======

In the two-tile run the busy tiles count with the full-load figure and the
six others with the idle tile's. Both ratios miss. The top's own power
hardly depends on what the block executes: idle, its 16.64 mW go to the
4,096 stream column flops (7.00 mW), the stream repeaters (2.34 mW), the
clock tree (2.32 mW), the port buffers (2.19 mW), logic (1.45 mW), the
stream inputs' hold cells (0.80 mW) and other flops (0.50 mW). An idle
tile draws 1.34 mW in its feedthrough buffers (0.56 mW), port buffers
(0.49 mW) and logic leakage (0.19 mW). The streams alone thus take about
19% of full load, over the idle target, whatever the tiles do; with the
stream words held the same layouts read well under both targets (release
1.1: 7.7% and 30.7%). Both misses are listed in ``signoff/pending``.

6. Not checked
==============

* The power-up bench runs on the RTL only. The netlists start from
  reset in every bench run of sign-off and of the project.
* The power-up bound of edge 19 rests on the bench's twelve seeds a case
  and on the pipeline's depth (section 1); no proof covers every start
  state.
* The 400 ps budget was judged on one clean run, whose build was not kept.
* The second sign-off of the ad0fdda build was cut off; its figures are
  those of the 22e43bf run, whose build inputs are the same.
