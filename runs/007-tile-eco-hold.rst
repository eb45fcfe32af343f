====================================
007 Tile: hold ECO and wired views
====================================

Run 007 takes the routed tile of run 005 through a hold ECO, streams the ECO
layout to GDS and writes the tile's views from it. The ECO is a stage of its
own (``make eco-tile``), run as a flow variant, so that the routed layout
stays as it was and the ECO can be repeated on it.

Hold ECO
========

The ECO picks its ends on sign-off's parasitics of run 005, which are kept in
``build/vxu_tile/eco/spef`` (``make eco-tile-spef``), because the flow's own
extraction had read hold about 30 ps worse than sign-off (record 003). With
those parasitics the flow's timer read the failing end within 0.6 ps of
sign-off. Hold inside a tile is expected to read 4 to 6 ps worse in flat
timing at the top than in the tile alone, so every end under 6 ps at FF is
padded with one BUFx2, not only the failing one.

.. code-block:: text

   Hold end g_lane[0].u_lane.east_word_q[11]$_DFF_P_/D   -0.12 ps
   Hold end g_lane[0].u_lane.west_word_q[27]$_DFF_P_/D    4.38 ps
   Hold end g_lane[0].u_lane.east_word_q[3]$_DFF_P_/D     4.62 ps
   [INFO DRT-0199]   Number of violations = 0.

The three are stream input paths with over 400 ps of setup slack at SS. The
table below gives the padded ends by the flow's timer after the ECO, with
the new nets still unextracted.

==========================================  ==========  ==========
End                                         Hold at FF  Setup at SS
==========================================  ==========  ==========
east_word_q[11] of lane 0                   +11.3 ps    +443 ps
west_word_q[27] of lane 0                   +15.7 ps    +431 ps
east_word_q[3] of lane 0                    +15.5 ps    +434 ps
==========================================  ==========  ==========

Views
=====

The views of runs 005 and 006 had been written without wires: the
extraction in ``abstract.tcl`` reaches the timer only with ``-for_timing``.
With the wires the clock pin's insertion is longer.

==============================  ================  ================
Figure (SS)                     Run 005 views     Run 007 views
==============================  ================  ================
max_clock_tree_path (ps)        163 to 201        196 to 232
min_clock_tree_path (ps)        not read          171 to 208
==============================  ================  ================

The LEF is written from the same layout and then opened around the pins
(record 008). The flow stamps were not refreshed after this run: the views
were written with ``make run-abstract-tile`` while the tile's sign-off was
reading the ECO GDS, so as not to rewrite it.

Sign-off
========

``signoff/vxu_tile.toml`` now points at ``build/vxu_tile/eco/final.def`` and
``final.gds``. A first full run was stopped at 1,500 s, because its slack
check failed only on the two pending rows that the ECO had cleared, which a
run can only report. The second run passed every check.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1247 s
   SIGNOFF PASS vxu_tile: 26 passed; not applicable: frozen, macros, antenna,
           rebuilt, levels, goals, faults, record

The table below gives its figures against those of run 005.

==========================  ============  ============
Figure                      Run 005       Run 007
==========================  ============  ============
Setup WNS, SS (ps)          +31.4         +31.4
Hold WNS, SS (ps)           n/a           +15.3
Hold WNS, FF (ps)           -0.7          +6.6
Clock latency (ps)          n/a           202
Clock skew (ps)             n/a           13.5
Port skew (ps)              n/a           4.5
Clock slew (ps)             n/a           27.7
Power (mW)                  n/a           13.4
==========================  ============  ============
