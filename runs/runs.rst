=======================
Stromatolite-VXU Runs
=======================

1. Layout runs
==============

Each layout run of the tile (``vxu_tile``) and the top (``vxu``) is listed
below. Slack is in ps at SS for setup and at FF for hold. Figures marked
"est." come from the flow's own estimates at the stage reached, the others
from ``signoff run --only slack,electrical`` or the full sign-off run. The
overflow is that of the last global route, the DRC count that of the
router's checker, and the area the standard-cell area without fill.

===  =====  =================  ==========  =======  ==========  ========  =====  ================
Run  Level  Stage reached      WNS         TNS      Hold        Overflow  DRC    Area (um2)
===  =====  =================  ==========  =======  ==========  ========  =====  ================
000  tile   placement          +36.4 est.  0        +19.0 est.  0 est.    n/a    3761 (26,501)
000  top    placement          +69.1 est.  0        +18.9 est.  0 est.    n/a    n/a (31,346)
001  tile   clock tree         +30.5 est.  0        +10.0 est.  n/a       n/a    3850 (28,177)
002  tile   detailed route     +18.6 est.  0        +2.8 est.   0         stop   3841
003  tile   final, GDS         +36.1       0        +2.7        0         1      3840 (28,134)
004  tile   global route       +20.7 est.  0        +17.1 est.  1         n/a    4008 (30,164)
005  tile   final, GDS, views  +31.4       0        -0.7        0         0      3843 (27,985)
006  top    clock tree         +10.5 est.  0        -81.8 est.  n/a       n/a    3800 (30,130)
007  tile   ECO, GDS, views    +31.4       0        +6.6        0         0      3822 (27,262)
008  top    final, GDS         +116.5      0        +6.7        0         0      4926 (36,128)
009  top    final, GDS         +98.6       0        +5.4        0         0      4883 (35,863)
010  top    final, GDS         +74.9       0        +8.8        0         0      5001 (37,110)
011  tile   ECO, GDS, views    +37.2       0        +5.4        3 adj.    0      3815 (27,481)
011  top    ECO, GDS           +73.3       0        +8.1        0         0      5008 (37,370)
012  tile   ECO, GDS, views    +29.2       0        +7.4        0         0      3816 (27,491)
013  top    ECO, GDS           +55.8       0        +6.4        0         0      4909 (36,137)
014  tile   ECO, GDS, views    +29.2       0        +7.4        0         0      3816 (27,491)
014  top    ECO, GDS           +119.2      0        +6.3        0         0      4838 (35,063)
015  tile   ECO, GDS, views    +29.2       0        +7.4        0         0      3816 (27,491)
015  top    ECO, GDS           +119.2      0        +6.3        0         0      4838 (35,063)
017  tile   ECO, GDS, views    +28.0       0        +7.4        0         0      3772 (26,886)
017  top    ECO, GDS           +51.4       0        +5.1        0         0      4078 (29,064)
018  tile   ECO, GDS, views    +15.0       0        +6.4        0         0      3749 (26,842)
018  top    ECO, GDS           +27.9       0        +6.6        0         0      4061 (28,854)
019  tile   ECO, GDS, views    +39.5       0        +6.2        0         0      3756 (26,680)
019  top    ECO, GDS           +48.7       0        +7.0        0         0      4075 (29,015)
019  tile   ECO, GDS, views    +26.9       0        +6.4        0         0      3765 (26,936)
019  top    ECO, GDS           +41.4       0        +10.0       0         0      4088 (29,062)
020  tile   ECO, GDS, views    +39.9       0        +6.1        0         0      3768 (26,960)
020  top    ECO, GDS           +47.2       0        +3.3        0         0      4106 (29,184)
020  tile   ECO, GDS, views    +39.9       0        +6.1        0         0      3768 (26,960)
020  top    ECO, GDS           +47.1       0        +5.6        0         0      4107 (29,190)
021  tile   ECO, GDS, views    +35.1       0        +6.8        0         0      3768 (27,254)
021  top    ECO, GDS           +21.7       0        +9.3        0         0      4066 (28,691)
021  tile   ECO, GDS, views    +22.1       0        +6.2        0         0      3776 (27,057)
021  top    ECO, GDS           +29.9       0        +9.1        0         0      4053 (28,805)
022  tile   ECO, GDS, views    +22.1       0        +6.2        0         0      3776 (27,057)
022  top    ECO, GDS           +29.8       0        +6.1        0         0      4046 (28,515)
===  =====  =================  ==========  =======  ==========  ========  =====  ================

The first two rows of run 019 are the step-by-step build of 02c746c, the
last two the clean run of 0171acb (release 1.1). The first two rows of
run 020 are the clean runs of ad0fdda and 22e43bf, which gave the same
figures, the last two the clean run of 85d8254. The first two rows of run
021 are run A of record 021 (build inputs of 04496bf), the last two the
clean runs of b66dd29 (run C and the delivered layouts, the same figures);
the tile of run B equals theirs. The rows of run 022 are the clean run
of 0ffecf7, whose tile and routed top are those of run 021 and whose top
ECO differs (record 022).

The cell count, where given, excludes fill and decap cells, and from run 007
on also taps; from run 011 on it is sign-off's count of placed cells. The
top's figures exclude the tiles. "adj." marks an overflow of the adjusted
capacity only, with free tracks on every edge (record 011).

2. Records
==========

The runs that decided something have a record of their own:

- ``000-trial-placement.rst``: first placement of both levels, worst paths before and after repair
- ``001-tile-cts-depth.rst``: clock tree depth and insertion of the tile
- ``002-tile-pin-access.rst``: M6 edge pins without router access
- ``003-tile-first-route.rst``: first routed tile, sign-off slack and port buffers
- ``004-tile-hold-margin.rst``: hold margin of 20 ps and the overflow it caused
- ``005-tile-signoff.rst``: routed tile, full sign-off and the hold ECO
- ``006-top-tile-views.rst``: the top on the routed tile's views, pin access
- ``007-tile-eco-hold.rst``: hold ECO of the routed tile, views with wires
- ``008-top-pin-access.rst``: tile pin access, tile tracks, tree and route of the top
- ``009-top-column-grid.rst``: drop in the stream columns, the top's clock arrivals
- ``010-top-pin-cut-short.rst``: LVS short through the pin cut
- ``011-edge-keepout-column-grid.rst``: edge keepout, column grid, tile drop and the top's hold ECO; sign-off of both levels
- ``012-tile-route-capacity.rst``: global route capacity of the tile by layer, and the gate that stops on any overflow
- ``013-top-clock-tree.rst``: the top's trunk and binary tree, padding of the columns, the strip and ``axi_clk``, and the cells the top adds
- ``014-release.rst``: the column target without its correction, the model check's cause, and a clean ``make signoff`` with two items run again after their fixes
- ``015-clean-signoff.rst``: release 1.0 from one clean ``make signoff`` of the release commit that passed in one go, and the equivalence proof of the final netlists
- ``016-power-breakdown.rst``: power and placed cells of release 1.0 by class, unit and kind at both levels, and the classes that a change can recover
- ``017-power-recovery.rst``: release 1.1's changes at each cause (delay cells for hold, no slack kept in hand, cells not to use, power recovery, the tile's port buffers at its pins), the tries that were not kept (unbuffered top ports, placement without its trial repairs, lane regions, flop sizes), and the power goal that is missed
- ``018-release-signoff.rst``: sign-off of the release 1.1 layouts on a step-by-step build (the tile in full with the release bars, the top without its deck, mutants and coverage), the own checks, and release 1.1 against 1.0
- ``019-release-1.1-closing.rst``: the tile's setup margin kept by hold repair, the deck's M3 fault at the tile edges and the abstract that cures it, the fourth power attempt (the tile's clock tree and threshold voltages, the top's tree without skew on purpose), the clean runs of f413181, 0171acb and 314f628, and release 1.1 against 1.0
- ``020-powerup-streams.rst``: departing stream halves after power-up and the tiles' ``busy`` output, ``scan_en`` timed in the shift mode and padded by the hold ECO, the ``busy`` budget, the clean runs of ad0fdda, 212072d, 22e43bf and 85d8254, and idle and two-tile power with every stream word changing
- ``021-powerup-layout-recovery.rst``: the causes of the figures that the layouts of 85d8254 lost (synthesis of ``busy``, the tiles' clock gates moved at the tree, a tile clock port without a root buffer), their fixes, threshold voltage recovery in both ECOs, trial runs A to C and the clean run of b66dd29
- ``022-top-eco-hold-model-timing.rst``: flat hold on the stream inputs and the reference register mean, the model check's joint inputs, the top's hold ECO by class of end with lengthened delay cells, four trials of that ECO and the clean run of 0ffecf7
