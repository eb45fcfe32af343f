=========================================
001 Tile clock tree: depth and insertion
=========================================

The first tree of the tile was built from the repaired placement with the
stock aim of the tree builder, RVT buffers (BUFx12, BUFx8, BUFx4), clusters of
24 sinks within 20 um and a skew bound of 30 ps. The tree builder aimed at the
library's own slew of 37.5 ps at the registers and needed seven levels below
the clock pin, so insertion came out far over the tile's 220 ps share of the
600 ps budget.

.. code-block:: text

   [INFO CTS-0018]     Created 524 clock buffers.
   [INFO CTS-0901]  Latency 291.7 - 302.8 ps, skew 11.1 ps, largest slew at a register 37.7 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 184.5 ps before its last register.

The timer at SS, with the 5% derates, read 262 to 318 ps. After the constraints
were read again with the tree built, 67 pins broke their slew limit, the worst
at 694 ps on the enable inverters of the lane stage gates (INVx1 driving a gate
and four logic pins across the tile). Timing repair after the tree sizes for
slack and does not fix slew.

Fix
===

The tree is built of LVT buffers with the slew aim raised to 55 ps at SS,
which is about 40 ps at TT against the sign-off limit of 60 ps, and clusters
of up to 32 sinks within 25 um. The repair after the tree now runs the design
repair (slew, capacitance, fanout) ahead of timing repair.

The table below compares the two trees at SS after the post-tree repair.

==========================  ==============  ==============
Figure                      Run 001         Run 002
==========================  ==============  ==============
Clock buffers               524             about 420
Levels                      7               8 (gates included)
Insertion, tool (ps)        292 to 303      233 to 245
Insertion, timer (ps)       262 to 318      207 to 257
Setup WNS (ps)              +30.5           +36.5
Hold WNS (ps)               +10.0           +10.0
Slew violations             67              0
==========================  ==============  ==============

The insertion is still about 25 ps over the tile's share. The top's share
(330 ps) has that much room only if the top tree reaches the tiles in about
355 ps, which is checked at the top's tree.
