=====================================================
015 One clean make signoff at the release commit
=====================================================

Record 014 signed off both levels from a clean build of 79f6572, but two
items of that run failed and were run again after their fixes. This run is
the one ``make signoff`` of a clean checkout of the release commit ea436c5,
whose build inputs equal those of c812d34, and it passed in one go.

Run
===

The repository was cloned at ea436c5 into a new folder, with ``build/`` a
link to a new, empty folder, and ``make signoff`` was run once, with the
release bars (``signoff run --release``). Nothing was run by hand inside
that build before the command ended. The times below are wall-clock times
of that run on this machine, with the layout's thread counts fixed (tile 4,
top 8) and sign-off at ``-j 4``.

============================================  =============  =========
Step                                          Ran beside     Time
============================================  =============  =========
Tile: synthesis to GDS, ECO and views                        7 min
Tile sign-off                                 top layout     38 min
Top: synthesis to GDS and ECO                 tile sign-off  9 min
Idle and two-tile power runs                  top sign-off   31 min
Top sign-off                                  power runs     96 min
Own checks                                                   45 min
Views of both levels (after the own checks)                  1 min
Whole run, 05:25 to 08:32                                    3 h 7 min
============================================  =============  =========

Both levels came out identical to the builds of record 014 and to the
step-by-step build: the tile's ECO DEF and its LEF view and the top's ECO
DEF have the same checksums in all three, and the GDS files differ only in
the dates that the stream format writes into its library and structure
headers (equal checksums with those fields cleared). Every figure below is
therefore the same as in record 014.

Sign-off of the tile
====================

::

    PASS  rtl          6 of 6 items passed, 1403 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 190 of 13859 compare points rest on 20000 random cycles (g_lane[0].u_lane.g_alu[0].u_alu.u_fma.big_q[13], ... and 187 more)
    PASS  drc          3 of 3 items passed, 2264 s
          note: the deck ran on 36 of the die's 64 windows; --seed draws others
          note: 25855 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=24618 die_area_um2=6220.8 core_area_um2=6218.8 cell_area_um2=3816 wire_length_um=1.6067e+05 power_mw=13.342 period_ns=0.909 setup_slack_ns=0.029244 hold_slack_ns=0.007411 ...
    SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Sign-off of the top
===================

::

    PASS  slack        36 of 36 items passed, 533 s
          note: timed by the project's Liberty views as given, not flat: vxu_tile
    PASS  power        4 of 4 items passed, 1895 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each vxu_tile counts with the 13.34 mW of its own run
    PASS  ir           2 of 2 items passed, 2291 s
          note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 84 points of power.sources
    PASS  mutants      2 of 2 items passed, 4413 s
    PASS  drc          3 of 3 items passed, 5730 s
          note: the deck ran on 149 of the die's 741 windows; --seed draws others
          note: 265108 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=15032 die_area_um2=70214 core_area_um2=70194 cell_area_um2=4837.5 wire_length_um=2.0901e+05 power_mw=127.74 period_ns=0.909 setup_slack_ns=0.11917 hold_slack_ns=0.006323 timed_endpoints=33094 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vxu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks and views
====================

The own checks ran on the same build after the top's sign-off, each with a
pass:

::

    pass  own-scan-shift
    pass  own-xcheck
    pass  own-vt-share
    pass  own-clock-tree
    pass  own-flat-timing
    pass  own-power-ratios
    pass  own-ir-sum
    pass  own-model-check

Their main lines:

::

    level    cells   RVT %   LVT %  SLVT %
    tile     27491    69.1    23.0     7.9
    top      35063    93.5     4.4     2.1
    clock     flops in tiles  min ps  max ps  skew ps port regs port mean port spread
    axi_clk    1122        0   485.5   511.0     25.6      1122     497.8        13.2
    clk       40482    35912   493.3   533.5     40.2      4203     508.6        17.0
    mode   corner check   flat ps  ...  top ps  tile ps  worst path across the boundary
    func   FF     hold        2.5  ...     6.3      7.4  scan_in[4] -> g_tile[1].u_tile/g_lane[1].u_lane.u_activation.u_fma.magnitude_q[20]$_DFF_P_/SI
    func   SS     setup      29.2  ...   119.2     29.2  scan_in[17] -> g_tile[4].u_tile/coef_data_q[18]$_DFF_P_/SI
    shift  FF     hold        6.8  ...     6.3      7.4  u_west_column.arrive[0]$_DFF_P_/QN -> u_east_column.stream_out[0]$_DFF_P_/D
    workload    top own mW   tile mW  block mW  share %  limit %
    idle             7.561     0.261     9.648      7.6       15
    two_tile        10.574     0.278    38.925     30.5       40
    rail       top %  tile %   sum %  x1.25 %  limit %
    VDD        1.773   0.178   1.951    2.439      3.0
    VSS        1.934   0.166   2.100    2.625      3.0
    SS: instruction hold, model minus top +6.10 ps (instr_valid), largest at SS
    FF: AXI4-Lite inputs hold +2.83 ps (s_axi_arvalid), largest at FF
    model check: PASS (limit 10 ps)

The views of both levels were then built into ``build/views`` with their
list (``make views-files``).

Equivalence of the final netlists
=================================

The tile's ``rtl`` check above proves all outputs and 4,299 of the 4,489
registers' next states, and leaves 190 of them, product bits of the lanes'
multiply-add (``big_q``), to 64 random runs of 20,000 cycles. That is a
check by simulation, not a proof, for those bits. ``make
own-equivalence-final`` was added after this run (c636161, not part of
``make signoff``). Its two steps (netlist from the ECO database, then the
proof) ran on the layouts of this build, and the target itself on the
step-by-step build, whose layouts are identical: the proof took the final netlist
of each level, after the clock tree, the repairs and the hold ECO, and
found both equal to the RTL with ``scan_en`` held at 0 (the top with the
tiles compared at their pins), in about 40 s for both. Its bad case, the
tile's final netlist with one NAND2 swapped for a NOR2
(``make own-equivalence-final-bad``), was refused with a difference at a
lane result output (``e_res[1]`` in one run, ``e_res[11]`` in another: the
proof reports one of the differing outputs).

Sign-off figures
================

===================================  ==============  ==============
Figure                               ``vxu_tile``    ``vxu``
===================================  ==============  ==============
Setup slack, func, SS                +29.2 ps        +119.2 ps
Hold slack, func and shift, FF       +7.4 ps         +6.3 ps
Placed cells                         27,491          35,063
Cell area                            3,816 um2       4,837.5 um2
Full-load power at SS                13.34 mW        127.74 mW
Static drop, VDD and VSS             0.178%, 0.166%  1.773%, 1.934%
Clock skew                           22.7 ps         25.9 ps
Port registers from their mean, SS   5.8 ps          10.2 ps (clk), 12.6 ps (axi_clk)
DRC windows run                      36 of 64        149 of 741
DRC markers judged                   0               0
===================================  ==============  ==============

Not checked
===========

The deck ran on the windows listed above only, as sign-off draws them. The
commits after ea436c5 change documents, run records and the own checks'
make file (the equivalence targets above), no input of any build step; the
clean run was not repeated at them.
