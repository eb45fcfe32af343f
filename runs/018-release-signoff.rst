==============================================
018 Sign-off of the release 1.1 layouts
==============================================

This run signs off the layouts of release 1.1 at commit 6eca293, the last
commit that changed an input of a build step, on a step-by-step build of
both levels. It is not the one ``make signoff`` of a clean checkout that a
release needs: the clean run started at 1bb85c5 stopped when the top's
extraction failed (record 017), and no later clean run fitted in the time
left. The tile's sign-off ran in full with the release bars, the
top's without its deck, mutant and coverage checks, and the own checks ran
on the same build.

Layouts
=======

The tile is layout D of record 017 with M6 kept free beside its side pins
and M5 under them from global routing on, and a hold margin of 8 ps. The
top is built on that tile's views and pads its hold ends under 7 ps. The
layouts are listed below against release 1.0.

==============================  =========  =========  =========  =========
Figure                          Tile 1.0   Tile 1.1   Top 1.0    Top 1.1
==============================  =========  =========  =========  =========
Placed cells                    27,491     26,842     35,063     28,854
SLVT share of cells             7.87%      6.82%      2.13%      0.84%
Router markers                  0          0          0          0
==============================  =========  =========  =========  =========

Sign-off of the tile
====================

The tile's sign-off ran in full with the release bars:

::

    PASS  drc          3 of 3 items passed, 1468 s
          note: the deck ran on 36 of the die's 64 windows; --seed draws others
          note: 25186 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ``rtl`` check now leaves 187 of 13,859 compare points to random runs
(release 1.0: 190), which the own equivalence proof covers.

Sign-off of the top
===================

The top's sign-off ran every check but the deck (``drc``), the mutants, the
bench and the coverage, which take most of a run; the bench ran later. It started before the tile's run had
judged the tile's GDS, so its ``levels`` check failed and its goals could
not be judged without the bench's figures:

::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  gatesim      24 of 24 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1038 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail vxu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR goals        2 of 3 items passed, 0 s
          error bench_results_per_cycle: this run measured no figure bench_results_per_cycle; ...
    SIGNOFF FAIL vxu (not signed off): 23 passed; failed: levels, goals; ...

With the tile's run done, ``signoff run --only power,levels,slack,placement,routing
--record`` and ``--only ir,power,levels`` gave the block's figures, and the
first renewed ``runs/signoff.csv``:

::

    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=4060.7 wire_length_um=2.0027e+05 power_mw=122.52 period_ns=0.909 setup_slack_ns=0.027928 hold_slack_ns=0.006617
    drop/VDD pass 1.7443 % (at most 2), 11 mV at g_tile[7].u_tile (14.352, 367.04)
    drop/VSS pass 1.9075 % (at most 2), 12 mV at g_tile[6].u_tile (14.374, 320.381)

A last run, ``--only bench,goals,levels,power``, judged the goals with the
bench's figures:

::

    PASS  bench        16 of 16 items passed, 283 s
    PASS  power        4 of 4 items passed, 313 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        1 of 3 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2; ...
          fail power_mw: 122.52 (at most 121) [open: release 1.1 goal of 121.0 mW ...]

The throughput goal passed there, and the outline goal's figure
(``die_area_um2`` = 70,214, at most 70,214) comes from the first run. The
power goal of 121.0 mW fails at 122.52 mW and is listed in
``signoff/pending``. The top's deck, mutants and coverage were not run on
these layouts; the mutants and coverage depend on the RTL and the testbench
alone, which are unchanged since release 1.0, and CI runs both.

Own checks
==========

The own checks ran on the same build after the sign-off runs, each with a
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
    pass  own-equivalence-final

Their main lines:

::

    level    cells   RVT %   LVT %  SLVT %
    tile     26842    68.3    24.9     6.8
    top      28854    93.2     5.9     0.8
    clock     flops in tiles  min ps  max ps  skew ps port regs port mean port spread
    axi_clk    1122        0   482.0   514.3     32.3      1122     500.7        18.8
    clk       40482    35912   486.1   534.8     48.7      4203     505.5        23.7
    mode   corner check   flat ps  into ps   out ps   top ps  tile ps
    func   FF     hold        3.4     21.1     32.4      6.6      6.4
    func   SS     setup      27.9     60.6    153.6     27.9     15.0
    shift  FF     hold        7.2    101.4    101.4      6.6      6.4
    workload    top own mW   tile mW  block mW  share %  limit %
    workload        16.055    13.308   122.517    100.0
    idle             7.549     0.232     9.404      7.7       15
    two_tile         9.405     0.253    37.541     30.6       40
    rail       top %  tile %   sum %  x1.25 %  limit %
    VDD        1.744   0.150   1.895    2.368      3.0
    VSS        1.907   0.166   2.073    2.592      3.0
    SS: AXI4-Lite inputs hold, model minus top +6.94 ps (s_axi_araddr[6]), largest
    model check: PASS (limit 10 ps)

The summed drop above is from the block's drop run. The own check in the
same pass read the top's first sign-off run, whose tiles drew no power
because its ``levels`` check had failed (0.38% and 0.43% for the top), and
passed on those figures; it was run again with ``--top-report`` on the
block's drop run. The equivalence proof found both final netlists equal to
the RTL with ``scan_en`` at 0, the top with its eight tiles compared at
their pins.

Functional paths
================

``make own-functional-paths`` reports the worst paths at SS (setup) and FF
(hold) in the functional mode at each level and flat: over all paths,
without those from the scan ports, and without those into scan pins too.
Release 1.0 was measured on a build of ea436c5 with the same script. The
worst functional paths, in ps, are listed below.

===========  ======================  ===============================================
Check        Release 1.0             Release 1.1
===========  ======================  ===============================================
Tile setup   +29.2, activation       +15.0, ``instr_valid`` to ``dec_instr[7]``
Tile hold    +7.4, ``e_in[57]``      +6.7, ``w_in[117]`` (+6.4 into a scan input)
Top setup    +119.2, dispatch        +27.9, dispatch idle counter
Top hold     +6.3, stream input      +6.6, ``stream_e_in[45]``
Flat setup   +29.2, in a tile        +27.9, dispatch idle counter
Flat hold    +2.5, stream input      +3.4, ``stream_e_in[45]``
===========  ======================  ===============================================

In both releases the worst path over all paths starts at no scan port, at
every level and flat. The release 1.0 figures named ``scan_in`` only for
the worst path into a tile, which the flat timing check prints beside the
worst flat slack. Only the tile's hold over all paths ends on a scan input
(a flop-to-flop shift path, +6.4 ps against +6.7 ps for the function's
own). The scan ports' timing in the functional mode was not changed.


Figures
=======

The figures of the release 1.1 layouts are compared with release 1.0 below.

==========================================  ================  ================
Figure                                      Release 1.0       Release 1.1
==========================================  ================  ================
Block power at SS, full load (mW)           127.745           122.517
Tile power (mW)                             13.342            13.308
Top's own power (mW)                        21.011            16.055
Block power, idle (mW)                      9.648             9.404
Block power, two tiles (mW)                 38.925            37.541
Placed cells, tile                          27,491            26,842
Placed cells, top                           35,063            28,854
Placed cells, block                         255,001           243,590
Cell area, tile and top (um2)               3,816 and 4,838   3,749 and 4,061
Setup at SS, tile and top (ps)              +29.2 and +119.2  +15.0 and +27.9
Setup at SS, flat (ps)                      +29.2             +27.9
Hold at FF, tile and top (ps)               +7.4 and +6.3     +6.4 and +6.6
Hold at FF, flat (ps)                       +2.5              +3.4
Drop at full load, top VDD and VSS          1.77% and 1.93%   1.74% and 1.91%
Drop at full load, tile VDD and VSS         0.18% and 0.17%   0.15% and 0.17%
Summed drop at 1.25 x, VDD and VSS          2.44% and 2.63%   2.37% and 2.59%
SLVT share, tile and top                    7.9% and 2.1%     6.8% and 0.8%
Port registers from their mean, flat (ps)   17.0              23.7
==========================================  ================  ================

The tile's setup slack of +15.0 ps misses the release's margin of +20 ps.
The worst path runs from ``instr_valid`` to the decoded instruction register,
where hold repair put a delay cell as the port buffer and another before the
register, and left the setup margin of the layout flow (10 ps). A tile built
with a setup margin of 20 ps read +41.3 ps and 13.33 mW, but placed 27,050
cells, which puts the block over its cell target; it is not part of this
release.

Not checked
===========

The top's deck, mutants and coverage did not run on the release 1.1
layouts, and no clean ``make signoff`` was made. The views of both levels
were built on the same build.

