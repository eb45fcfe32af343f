==============================
Stromatolite-VXU Design Review
==============================

1. Review of the plan
=====================

Before design work the plan was checked by working concrete cases through
it (sizes and pin counts against the floorplan, budgets across the boundary
and the corners, the clock and power plans, and the design's own hazards).
The faults found, and what was done about each, are listed below.

The last column names what covers each fix at release 1.0. A run given as
``test=NAME`` is a run of the testbench under the name that the sign-off
bench gives it. Both levels run all twelve runs on the RTL in their
``bench`` check, as ``make ci-bench-tile`` and ``make ci-bench-top`` also
do, and on their netlists in their ``gatesim`` check, with the tile's
netlist in place of its RTL at the tile level. The top's idle run is
``test=idle,idle_carry``. Sign-off checks are named as in the sign-off
report, by level and check (``vxu_tile`` for the tile, ``vxu`` for the
top), and the project's own checks by their make targets. ``make signoff``
runs the sign-off of both levels and ``make own-checks``, and its run on the
release commit is record 014.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 32

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After an idle gap the tile gate opened only when the activity counter
       was reloaded, which needs a tile edge, so the first instruction of a
       burst was lost.
     - High
     - The gate enable includes the tile's valid bit in the dispatch
       register. The enable path is timed with every other path.
     - ``test=bursts``, with bursts to each tile and to all tiles after idle
       gaps of 1 to 50 cycles, both shorter and longer than the gate's window.
       ``vxu:slack`` at SS, whose paths include the enable path from the
       dispatch register to each tile's clock gate, and
       ``make own-flat-timing``.
   * - DR-2
     - Gates were closed during reset, so the tiles' synchronous reset never
       arrived and stale write enables overwrote departing halves. A cleared
       tile enable froze instructions in flight, and the counter stopped one
       edge before the last write enable cleared.
     - High
     - The gate is also enabled by ``scan_en`` and by the core reset. The
       counter covers the decode edge to the edge that clears the last write
       enable (13, 18 with two ALUs, 16 more for a load). A cleared tile
       enable blocks only new dispatches.
     - ``make own-xcheck``, in which every run of the top starts from unknown
       values and no control or stream output may be unknown after reset.
       ``vxu:gatesim``, from three random starts and from all ones.
       ``test=core_reset``, ``test=axi_reset`` and ``test=tile_enable``, with
       ``test=bursts`` for the counter's length after a compute instruction
       and ``test=activation`` for that after a load.
   * - DR-3
     - Software wrote the table while tiles were disabled or in reset, the
       tiles never loaded it, and AXI reads returned the correct master copy,
       so the fault could not be seen.
     - High
     - AXI writes reach only the master table, and a load instruction copies
       it to the tiles in its mask at defined edges.
     - ``test=activation``, with loads to every tile, writes racing the copy
       and a core reset during a load. ``test=tile_enable``, with a load for
       disabled tiles. ``test=core_reset`` and ``test=axi_reset``, each with a
       reset during a load. Each run then checks every segment on every tile.
   * - DR-4
     - A segment spans two AXI words, and the activation read breakpoint,
       slope and intercept in different cycles, so an update could land half
       applied inside one instruction.
     - Medium
     - Tables change only by load instruction at defined edges, and the
       search stage latches the selected slope and intercept.
     - ``test=activation``, with writes racing the copy and activations in
       flight across a load. Each result is compared at its edge with the
       reference model, whose tile tables change at the load's defined edges.
   * - DR-5
     - With two-flop synchronizers the first accepting cycle after reset
       depended on phase, and the AXI valid outputs stayed high into a reset.
     - Medium
     - Both resets are synchronous inputs registered at the edge. Ready and
       valid outputs fall from the first edge that samples the reset.
     - ``test=core_reset``, with an instruction at the first accepting edge,
       and ``test=axi_reset``, with a read waiting for the first accepting
       edge and a write completing into a reset. ``vxu:slack`` in the
       functional mode, with the resets' input budgets.
   * - DR-6
     - A ReLU table has slope 0 in segment 0, and an input of minus infinity
       gave 0 x inf = NaN instead of 0.
     - Medium
     - A zero slope yields the intercept. Special values are defined at
       every stage.
     - ``test=special``, with zero and subnormal slopes under infinite and NaN
       inputs, and multiply-add results fed to the activation.
   * - DR-7
     - The south strip hung from the first tap without padding, about 190 ps
       ahead of the tiles, and the instruction registers lay about 180 ps
       from the port-register mean (limit 45 ps).
     - Medium
     - The south strip and the ``axi_clk`` tree pass the same buffered M7
       segments as the leaves and are padded to the column registers' mean
       arrival, each clock gate separately.
     - ``make own-clock-tree``, flat at SS, with the port registers of ``clk``
       and of ``axi_clk`` within 45 ps of their mean. ``vxu:clocks`` and
       ``vxu_tile:clocks``. ``make clock-report-top``, with the arrival by
       register group (record 013).
   * - DR-8
     - Every tile received the same broadcast with no index, so a tile whose
       gate was still open executed an instruction masked for another.
     - Medium
     - Dispatch sends each tile its own valid bit (mask bit and tile
       enable).
     - ``test=tile_enable``, with single-tile masks on each tile and
       instructions for disabled tiles, ``test=bursts``, with bursts to one
       tile at a time, and ``test=random``, with random masks. A tile that
       acted on another tile's instruction would change a passing word, and
       every run compares each passing word at every edge.
   * - DR-9
     - With a stock grid's sheet resistance and bumps of one net 70 um
       apart, the top's drop came to 2.3% to 6.2% at 80 to 120 mW, above
       its share.
     - High
     - The M8 and M9 mesh gives each net at least a quarter of each layer,
       fed over the bump landings. The shares are 2.0% for the top and 0.4%
       for the tile (2.4% in all).
     - ``vxu:ir`` (``drop/VDD`` and ``drop/VSS``, at most 2.0%, fed at the
       bump landings) and ``vxu_tile:ir`` (at most 0.4%), both at the power of
       ``test=workload``. ``vxu:grid``. ``make own-ir-sum``, which adds the
       levels' drops at 1.25 x full load and holds the sum to 3%.
   * - DR-10
     - An outline sized from the synthesis without scan came to about 65%
       once scan flops, port buffers, repeaters and taps were placed.
     - Medium
     - Utilization is defined on the placed tile with those cells. The first
       placement set the tile at 160.0 x 38.88 um (144 rows, 60.5%), in place
       of the plan's 160.0 x 44.3 um.
     - ``make check-floorplan-tile``, which holds the placed utilization
       within 2.5 points of 60%. It runs in ``make place-tile`` and so in
       ``make ci`` (``ci-place``). ``vxu_tile:goals``, with ``die_area_um2``
       at most 6,221 um².
   * - DR-11
     - ``e_in`` fed both the operand register and the feedthrough with
       different top shares, so each level closed to its own number while
       the flat path needed 955 ps against 879 ps.
     - Medium
     - One budget per tile pin, with each path's shares adding to the period
       and the uncertainty counted once.
     - ``make own-flat-timing``, with both levels linked flat, setup and hold
       in both modes at SS, TT and FF, and the worst paths into and out of the
       tiles. ``vxu_tile:slack`` against the one budget of each tile pin, and
       ``vxu:slack`` on the tile's timing views.
   * - DR-12
     - A folded trunk put the taps 208 to 389 um from the pin, so the leaves
       were far from equal.
     - Medium
     - Tiles are paired around control channels, the lower one mirrored. A
       trunk runs to the stack centre and a binary tree of equal 45.6 um M7
       segments reaches every leaf at 343.7 um from the pin.
     - ``make clock-report-top``, with the arrival by register group and the
       routed length by layer of each net of the trunk and tree (record 013).
       ``make own-clock-tree``, with insertion and skew flat at SS.
       ``vxu:clocks``.
   * - DR-13
     - With two ALUs a one-operation instruction takes 17 cycles, against
       13 through one ALU.
     - Medium
     - None. Every instruction passes both ALUs, and one fixed latency
       within 13 + 5 = 18 is kept, because a latency that varied with the
       operation would let results meet on a departing half.
     - Every run of the bench at both levels. The bench compares each
       departing half at every edge with the reference model, so a result at
       any other edge fails the run. ``test=workload`` gives the latency as
       ``bench_latency_cycles`` (17).

The review also found that the functional-mode entry for ports outside the
named interfaces gives only a driver and a load. The resets therefore get
their input delays in the project's own sign-off configuration.

2. Later findings
=================

Four further cases were found by reading the plan against the
Stromatolite-VXU Interface Specification and the floorplan, and two more
(DR-18 and DR-19) by measuring the built tile for release 1.1. Their
outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 32

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-14
     - An instruction issued during a coefficient load reloaded the tile's
       activity counter with its shorter count, so the tile clock stopped
       before the last entries were written.
     - High
     - The counter reloads with the larger of its decremented value and the
       new count (Interface Specification, section 13).
     - ``test=activation``, with a load and then one instruction at every gap
       of 0 to 16 cycles. After each, ``STATUS`` and an idle counter are read,
       which show whether the tile clock ran to the end of the load's window.
   * - DR-15
     - Two coefficient loads less than 16 cycles apart had no defined
       outcome.
     - Medium
     - A load that arrives while another is streaming is ignored
       completely. Dispatch sends the entry index and a load enable per tile
       with every beat, so the tiles keep no count (section 12.1).
     - ``test=activation``, with 15 loads on the edges after an accepted one,
       all ignored, and a load 16 edges after an accepted one, which is taken.
       A sweep of every segment on every tile follows each case.
       ``test=random``, with loads among random instructions.
   * - DR-16
     - The multiply-add had no defined source for its FP32 addend.
     - Medium
     - Operand C is a selected 32-bit half of the lane's captured words. A
       second ALU takes the first ALU's result as ``x`` with the same B and
       C (sections 5 and 6.1).
     - ``test=chain``, with every pair of operations in the two ALUs and two
       multiply-adds in a row on special values. ``test=random``, with all
       operand C sources, and ``test=special``, with multiply-add corners
       through both ALUs.
   * - DR-17
     - The tile is hardened once, so the mirrored lower tile of each pair
       and the upright upper tile present their side pins in opposite lane
       order. One tile row in each pair sees its 256 stream bits per edge
       reversed against the block pins, with wires of up to 44 um in the
       stream column.
     - Medium
     - No change to the tile. The arriving and departing registers of each
       row are placed by the stream column between the block pin and the
       tile pin, so the reversal is absorbed in the column's one-cycle hop.
     - ``vxu:slack`` (setup at SS, hold at FF) of the hops between the column
       registers and the tile pins, on the tile's timing views, and
       ``vxu_tile:slack`` against the same pins' budgets.
       ``make own-flat-timing``. ``vxu:routing`` and ``vxu:lvs`` for the
       reversed wires in the columns.
   * - DR-18
     - The plan places one lane in each half of the tile. Each lane takes
       its operands from both stream edges and loads both result words, and
       the coefficient table feeds both activations, so lane halves shorten
       no stream wire and stretch the table's.
     - Low
     - No fences. Lane regions were tried at placement in three
       arrangements, and the closest had 3.3% more wire length and 7 ps
       less setup slack than the free placement (record 017). Section 7.1
       of the specification describes the placement that is built.
     - Record 017 and ``runs/vxu_tile_units.png``. ``vxu_tile:slack`` and
       ``vxu_tile:routing`` of the built tile.
   * - DR-19
     - The clock budget gives the tile 220 ps of insertion. Release 1.1's
       power recovery builds the tile's tree with fewer, wider leaf clusters
       and RVT leaf buffers, which cut the tree's power by 0.25 mW a tile
       and put the tile's insertion at about 238 ps.
     - Low
     - The plan's share for the tile is exceeded by about 18 ps. The top
       pads its column branches to the tiles' later registers, so the
       block's insertion rises by about as much and stays inside the
       block's limit of 600 ps from pin to any register; the port
       registers' window is unchanged (specification, section 9; record
       019). The top's tree is built without skew on purpose.
     - ``vxu_tile:clocks`` for the tile's insertion and skew;
       ``make own-clock-tree`` for insertion, skew and the port registers in
       flat timing; ``vxu:slack`` and ``make own-flat-timing``.
