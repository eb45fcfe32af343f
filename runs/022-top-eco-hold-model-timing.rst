=====================================================================
022 Top hold ECO by class of end, and the block model's timing
=====================================================================

The layouts of record 021 (commit b66dd29) left three own figures open:
flat hold at FF read -0.49 ps on a stream input, the own timing model
check failed by 23 ps on an AXI4-Lite input (it ended after record 021 was
written), and the block placed 245,261 cells against the release's
245,000. This record gives their causes, the changes, three trials of the
top's ECO on the routed top of run C of record 021, and the clean run of
the delivered layouts. The RTL, the tile's layout and the top's layout up
to its routed database are those of record 021.

1. Causes
=========

**Flat hold on the stream inputs.** The constraints count the port budgets
of ``clk`` from the mean clock arrival of the registers that the timer
sees. Timing the top alone, with the tiles as their views, that mean is
281.25 ps at FF; timing flat, the tiles' own registers are in it and it is
271.69 ps, 9.56 ps earlier. Every input on ``clk`` is launched that much
earlier in flat timing, so its hold reads 9.6 ps worse. The top's ECO
padded its ends to 10 ps on its own timing, which sign-off read as
+9.08 ps on ``stream_e_in[196]`` into ``u_west_column.arrive[196]`` (input
buffer, HB3 and HB2 delay cells, 68.7 ps of data against 59.6 ps of
requirement), and flat timing as -0.49 ps; nine such ends were under 0.
``scan_en`` has its budget on ``clk`` too, and its paths into the register
file's SE pins (captured by ``axi_clk``) lose the same 9.6 ps in the
flat shift mode.

**The model check.** The layout tool times the inputs of a gate that carry
one signal as switching together, which shortens their early delay.
Sign-off's timer takes them one by one. The hold path from
``s_axi_araddr[4]`` to ``u_regfile.s_axi_rdata[4]`` passes an OA332x1 (its
A2 and A3 on one net) and an OA331x1 (B2 and B3 on one net), which the
layout tool timed at 19.5 and 28.0 ps at SS and sign-off's timer at 33.1
and 39.2 ps, so the model, written by the layout tool, asked 23.06 ps more
hold of that input than the top's own timing (10.05 ps at FF, limit 10).
The same netlist and parasitics timed with the joint inputs off give a
model within 1.3 ps of the top's timing at every port, SS and FF.

**Placed cells.** The tile places 97 cells more than on 85d8254 (its
synthesis now meets its clock), 776 in the block; the top's ECO added 383
BUFx2 hold buffers, one an end.

2. Changes
==========

* **Hold margins by class of end** (``flow/vxu_tile/eco.tcl``,
  ``ECO_INPUT_HOLD_MARGINS`` in ``flow/vxu/config.mk``, ``TOP_ECO_MARGIN``
  in the Makefile). At the top, an end whose worst hold path starts at an
  input port keeps the margin of the clock of that port's budget: 20 ps on
  ``clk`` (the 9.6 ps above, with room), 10 ps on ``axi_clk`` (as before,
  for the reference registers that the ECO and sign-off pick). Ends
  between registers, which the ECO and sign-off time alike on sign-off's
  parasitics, keep 6 ps as in the tile (10 before).
* **Lengthened delay cells before new cells** (``ECO_HOLD_LENGTHEN`` = 30
  at the top). A short end first has the hold delay cells of its worst
  hold path swapped for the next longer one (HB1 to HB4), the one nearest
  the end first, while the worst setup slack through the cell stays at or
  above 30 ps at SS. An end that stays short takes the shortest delay cell,
  at the input pin of its path with the most setup slack, and that cell is
  lengthened too. The tile sets neither variable: its ECO is as before,
  and its DEF is the same byte for byte.
* **The block model timed as sign-off times it** (``flow/views/model.tcl``
  sources the layout tool's setting in ``tools/timing_views.tcl``): the
  inputs of a gate on one net are timed one by one. The tile's views, which
  the top's layout reads, are left as they were (section 6).

3. Trials on the routed top of record 021
=========================================

Each trial ran the top's ECO on the routed top of run C of record 021 and
``signoff run --only slack,electrical`` (and ``power`` where given) on its
result; the flat figures come from ``make own-flat-timing`` on it.

=====  ====================================  =====  =======  =======  ==========================================
Trial  Margins (ps) and buffers              Ends   Swaps    Cells    Result
=====  ====================================  =====  =======  =======  ==========================================
1      registers 10, every input 20,         1,098  1,087    215      top setup +5.8 ps at SS, hold +6.1 ps;
       BUFx2 at the end                                               15.846 mW; flat hold FF +4.4, setup SS +2.0
2      registers 6, ``clk`` inputs 20,       921    1,035    90       not timed
       ``axi_clk`` inputs 10, BUFx2 at end
3      as 2, BUFx2 at the pin with the       921    1,035    90       top setup +29.8, hold +6.05 ps; 15.845 mW;
       most setup slack                                               flat func hold FF +4.4, setup SS +20.7;
                                                                      flat shift hold FF +1.5 (own check PASS)
4      as 3, margins keyed on the budget's   924    1,053    93       top setup +29.8, hold +6.05 ps; ``scan_en``
       clock, delay cells for buffers                                 into SE pins +18.3 ps or more (shift, FF)
=====  ====================================  =====  =======  =======  ==========================================

In trial 1, 17 ends read under the top's former +29.8 ps of setup, all
from ``instr_valid`` into the dispatch's enable registers (``fields_q``,
``mask_q``, ``class_q``): their D pins had taken a buffer for the short
hold path from an ``instr_data`` bit, and the buffer delayed the enable
path too. Placing the buffer at the input pin of the hold path with the
most setup slack (a mux input, or the port buffer's input) left setup as
it was (trial 3). In trial 3 the flat shift mode read +1.5 ps at FF on
``scan_en`` into ``u_regfile.g_entry[13].g_byte[7].entry_byte[0]``'s SE
pin, +11.1 ps in sign-off's top alone: the ECO had keyed the margin on
the capturing clock (``axi_clk``, 10 ps), while the budget and its flat
shift belong to ``clk``, and one BUFx2 did not reach the margin. Trial 4
is the delivered configuration (commit 0ffecf7). The figures that the
top's configuration gives for its margins are trial 3's.

4. Clean run
============

``make signoff`` (with the release bars) ran once on a clean checkout of
0ffecf7 with an empty ``build/``, with no step by hand inside that build.

* The tile's ECO DEF, its views at SS, TT and FF, and the top's routed
  database before its ECO equal those of run C of record 021 byte for
  byte; the top's ECO DEF equals that of trial 4.
* ``SIGNOFF PASS vxu_tile`` (28 passed, goals and the record check
  against run C's figures included).
* ``SIGNOFF PASS vxu`` (30 passed; levels, goals and the record check
  against run C's figures included; DRC 0 in 149 of 741 windows, 258,464
  markers in 13 rules that stock blocks break too, not judged). The top's
  ECO found 924 ends under their margins, lengthened 831 of them to it by
  1,035 swaps and gave the other 93 a delay cell (18 more swaps); none
  was left under its margin.
* Own checks: scan shift, four-state, SLVT share, flat clock tree, flat
  timing, summed drop, the timing model check and the equivalence proof of
  both final netlists pass; the power ratios fail as listed (section 5).
* The run took 2 h 26 min beside other work and exited 1, on the power
  ratios alone; the functional path report and the views were built. The
  views' list marks the checkout dirty, because the pictures and the
  ``--record`` run below had rewritten ``runs/`` in it by then; no build
  input differed from 0ffecf7.
* ``signoff run signoff/vxu.toml --record --only
  slack,power,placement,routing,constrained`` on the same build then wrote
  the top's moved figures into ``runs/signoff.csv`` (cell area 4,046.3
  um2, wire length 200,861 um, power 120.504 mW, setup +29.8 ps, hold
  +6.05 ps); the tile's rows are run C's, which its layout repeats.
* Commit 6b88c5a then replaced the ECO's copy of ``worst_output_slack``
  by the one of ``vt_recovery.tcl`` and gave the top's configuration the
  delivered figures in a comment. ``make run-eco-tile`` and ``make
  run-eco-top`` with it, on this build's routed databases and sign-off
  parasitics, wrote the same ECO DEFs byte for byte.


5. Figures
==========

=======================================  ==============  ==============
Figure                                   b66dd29         0ffecf7
=======================================  ==============  ==============
Top placed cells                         28,805          28,515
Block placed cells                       245,261         244,971
Top cell area (um2)                      4,053.4         4,046.3
Top's own power, block power (mW)        15.884, 120.55  15.841, 120.50
Top setup at SS, hold at FF (ps)         +29.9, +9.1     +29.8, +6.1
Top SLVT share                           0.5%            0.5%
Flat setup SS, func (ps)                 +21.3           +20.7
Flat hold FF, func and shift (ps)        -0.5, -0.5      +6.0, +6.0
Flat port register spread, skew (ps)     15.0, 38.6      14.9, 38.6
Drop top VDD, VSS (%)                    1.713, 1.874    1.714, 1.874
Summed drop at 1.25 x, VDD, VSS (%)      2.348, 2.543    2.349, 2.543
Model against the top's timing (ps)      23.1 (failed)   1.3
Idle, two tiles (share of full load)     21.9%, 41.3%    21.8%, 41.3%
=======================================  ==============  ==============

The tile's figures are those of record 021: 27,057 cells, 13.083 mW, 3.8%
SLVT, setup +22.1 ps, hold +6.2 ps, drop 0.165% VDD and 0.160% VSS.
The worst flat hold end at FF is now ``u_west_column.stream_out[203]``,
from tile 1's result register (+6.0 ps, the top alone +6.1 ps); the
stream inputs read +4.4 ps or more in the functional mode in trial 3 and
gained delay cells in trial 4. The worst flat setup at SS stays the path
from ``scan_in[30]`` into tile 7's chain, 0.6 ps lower than before. The
model's largest difference is the latest clock-to-output of
``scan_out[12]`` at SS (+1.29 ps).

Idle and two-tile power, measured as in record 020 (``make
own-power-ratios``, every stream word changing), on the final netlists:

==========  ===========  ==========  ==========  =======  =======
Run         Top's own    One tile    Block       Share    Target
==========  ===========  ==========  ==========  =======  =======
workload    15.841 mW    13.083 mW   120.504 mW  100%
idle        15.927 mW    1.299 mW    26.319 mW   21.8%    15%
two_tile    15.708 mW    1.317 mW    49.776 mW   41.3%    40%
==========  ===========  ==========  ==========  =======  =======

Both stay missed and listed in ``signoff/pending``. ``runs/vxu.png`` and
the top's two drop maps are drawn from this run; the tile's picture, unit
picture and drop maps are those of record 021, whose layout this is.


6. Not checked and weaknesses
=============================

* The tile's timing views, which the top's layout and timing read, are
  written with the layout tool's joint inputs as before. Written with
  them off, their arcs move by up to 6 ps at small slews (``instr_valid``
  hold at SS) and up to 34 ps at the largest slews of their tables.
  Changing them changes the top's layout inputs; it was left for the next
  layout of both levels.
* The ECO's timing of ``scan_en``'s paths is the functional mode's with
  ``scan_en`` freed, not the shift mode's; the margins were checked on the
  delivered layout by sign-off's shift mode and the own flat timing only.
* The margins (20, 10 and 6 ps) and the setup floor of 30 ps were set on
  one layout each and not varied.
* The 20 ps margin on ``clk``'s inputs covers a difference that lies in the
  constraints: the top alone and flat timing count the same budgets from
  different register means. A fix at that depth would count both from one
  reference; the budgets are written with sign-off's own helper, which the
  project does not change, so the ECO pays for the difference in delay
  cells.
* Hold delay cells are lengthened where setup has room, so the top's hold
  margin at the stream inputs is spent in delay cells, not in a clock
  tree that meets the inputs' budget: the stream inputs still take about
  two delay cells each (4,115 cells), since the column registers are
  clocked 43 ps after the mean of the top's registers.
