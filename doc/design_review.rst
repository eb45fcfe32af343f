==============================
Stromatolite-VXU Design Review
==============================

1. Review of the plan
=====================

Before design work the plan was checked by working concrete cases through
it (sizes and pin counts against the floorplan, budgets across the boundary
and the corners, the clock and power plans, and the design's own hazards).
The faults found, and what was done about each, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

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
       register. The enable path is a named critical path.
     - bursts run, placed timing of the enable path at SS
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
     - Four-state run, gate enable simulation from random starts,
       core_reset, axi_reset and tile_enable runs
   * - DR-3
     - Software wrote the table while tiles were disabled or in reset, the
       tiles never loaded it, and AXI reads returned the correct master copy,
       so the fault could not be seen.
     - High
     - AXI writes reach only the master table, and a load instruction copies
       it to the tiles in its mask at defined edges.
     - activation run, core_reset run with a reset during a load
   * - DR-4
     - A segment spans two AXI words, and the activation read breakpoint,
       slope and intercept in different cycles, so an update could land half
       applied inside one instruction.
     - Medium
     - Tables change only by load instruction at defined edges, and the
       search stage latches the selected slope and intercept.
     - activation run, checked against the model's table at every edge
   * - DR-5
     - With two-flop synchronizers the first accepting cycle after reset
       depended on phase, and the AXI valid outputs stayed high into a reset.
     - Medium
     - Both resets are synchronous inputs registered at the edge. Ready and
       valid outputs fall from the first edge that samples the reset.
     - core_reset and axi_reset runs, each with an access at the first
       accepting edge
   * - DR-6
     - A ReLU table has slope 0 in segment 0, and an input of minus infinity
       gave 0 x inf = NaN instead of 0.
     - Medium
     - A zero slope yields the intercept. Special values are defined at
       every stage.
     - special run
   * - DR-7
     - The south strip hung from the first tap without padding, about 190 ps
       ahead of the tiles, and the instruction registers lay about 180 ps
       from the port-register mean (limit 45 ps).
     - Medium
     - The south strip and the ``axi_clk`` tree pass the same buffered M7
       segments as the leaves and are padded to the column registers' mean
       arrival, each clock gate separately.
     - Own flat clock check (port registers and skew at SS), sign-off port
       skew at both levels, clock report of the top (record 013)
   * - DR-8
     - Every tile received the same broadcast with no index, so a tile whose
       gate was still open executed an instruction masked for another.
     - Medium
     - Dispatch sends each tile its own valid bit (mask bit and tile
       enable).
     - tile_enable run with single-tile masks, random run
   * - DR-9
     - With a stock grid's sheet resistance and bumps of one net 70 um
       apart, the top's drop came to 2.3% to 6.2% at 80 to 120 mW, above
       its share.
     - High
     - The M8 and M9 mesh gives each net at least a quarter of each layer,
       fed over the bump landings. The shares are 2.0% for the top and 0.4%
       for the tile (2.4% in all).
     - Sign-off drop at both levels with bump sources, script summing
       the levels at 1.25 x full load
   * - DR-10
     - An outline sized from the synthesis without scan came to about 65%
       once scan flops, port buffers, repeaters and taps were placed.
     - Medium
     - Utilization is defined on the placed tile with those cells, and the
       tile is 160.0 x 44.3 um.
     - Floorplan check of placed utilization in CI
   * - DR-11
     - ``e_in`` fed both the operand register and the feedthrough with
       different top shares, so each level closed to its own number while
       the flat path needed 955 ps against 879 ps.
     - Medium
     - One budget per tile pin, with each path's shares adding to the period
       and the uncertainty counted once.
     - Flat timing script at every corner and mode
   * - DR-12
     - A folded trunk put the taps 208 to 389 um from the pin, so the leaves
       were far from equal.
     - Medium
     - Tiles are paired around control channels, the lower one mirrored. A
       trunk runs to the stack centre and a binary tree of equal 45.6 um M7
       segments reaches every leaf at 343.7 um from the pin.
     - Clock report of the top with the routed length of each segment,
       own flat clock check (record 013)
   * - DR-13
     - With two ALUs a one-operation instruction takes 17 cycles, against
       13 through one ALU.
     - Medium
     - None. Every instruction passes both ALUs, and one fixed latency
       within 13 + 5 = 18 is kept, because a latency that varied with the
       operation would let results meet on a departing half.
     - Every run asserts the exact edge of each result

The review also found that the functional-mode entry for ports outside the
named interfaces gives only a driver and a load. The resets therefore get
their input delays in the project's own sign-off configuration.

2. Later findings
=================

Four further cases were found by reading the plan against the
Stromatolite-VXU Interface Specification and the floorplan. Their outcomes
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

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
     - activation run, a load followed by one instruction and then idle at
       every spacing from 0 to 16 cycles
   * - DR-15
     - Two coefficient loads less than 16 cycles apart had no defined
       outcome.
     - Medium
     - A load that arrives while another is streaming is ignored
       completely. Dispatch sends the entry index and a load enable per tile
       with every beat, so the tiles keep no count (section 12.1).
     - activation run, loads 4 and 16 cycles apart
   * - DR-16
     - The multiply-add had no defined source for its FP32 addend.
     - Medium
     - Operand C is a selected 32-bit half of the lane's captured words. A
       second ALU takes the first ALU's result as ``x`` with the same B and
       C (sections 5 and 6.1).
     - random and special runs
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
     - placed timing of the hop paths at both levels, and the flat timing
       script
