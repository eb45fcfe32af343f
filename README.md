# Stromatolite-VXU

The VXU is the vector execution block of a deterministic inference
accelerator. It has sixteen lanes in eight identical two-lane tiles
(`vxu_tile`, hardened once and placed eight times) under a top (`vxu`) that
holds the west and east stream columns, instruction dispatch and an
AXI4-Lite register file. Each lane unpacks FP8 (E4M3, E5M2), BF16, INT8 and
INT32 operands from its eastward and westward stream words, runs them
through two chained ALUs (BF16 multiply with FP32 add, INT32 add, compare,
min/max, logic and shift) and a 16-segment piecewise-linear activation, and
writes one 32-bit result per cycle into a departing stream word at a fixed
edge, 17 cycles after its operands arrive. The block is built in ASAP7 at
1.1 GHz (909 ps) with a synchronous 550 MHz AXI4-Lite clock.

![Routed top](runs/vxu.png)

*The routed top, 181.6 x 386.6 um, with the eight tiles in mirrored pairs
(run 010).*

## Status

The block is **not signed off**. The tile passes its full sign-off
(`SIGNOFF PASS vxu_tile`, run 007). The top is routed to GDS with no
overflow and no router marker, and meets setup and hold, but three checks
fail on its last layout (run 010) and its full sign-off run has not been
repeated on it. The open items are listed below and in `signoff/pending`.

The figures below come from commit 5fec32f, with the layouts of runs 007
(tile) and 010 (top). The run table and the record of every deciding run are
in `runs/runs.rst`. The signed-off tile layout was built before commit
7cbfabb, which connects the scan port buffers to the supplies at stitching
instead of at a later stage; a tile rebuilt from the current scripts has not
been signed off again.

## Targets and measured results

The targets of the block implementation specification are compared below
with the measured figures.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +31.4 ps | +74.9 ps | sign-off slack, runs 007 and 010 |
| Hold slack at FF, func and shift | >= 0 | +6.6 ps | +8.8 ps | sign-off slack, runs 007 and 010 |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| SLVT share of cells | <= 25% | 6.6% | 2.0% | own script, `make own-vt-share` |
| Clock insertion, pin to any flop | <= 600 ps | 202 ps | 412 to 477 ps to the tiles' flops | tile: sign-off; top: the flow's timer on extracted parasitics, run 009 |
| Clock skew | <= 100 ps | 13.5 ps | not measured flat | tile: sign-off |
| Idle power share of full load | <= 15% | not measured | not measured | own script waits for the routed power runs |
| Two-tile power share of full load | <= 40% | not measured | not measured | as above |
| Static IR drop at full load | tile 0.4%, top 2.0% | passes | 4.1% VDD, 4.5% VSS | sign-off ir |
| Router and LEF rules | no marker | 0 | 152 end-of-line keepout markers | sign-off routing, run 010 |
| Full-load power at SS | estimate only | 13.4 mW a tile | not measured | sign-off power, run 007 |
| Cells (synthesized) | tile 54,000, top 30,000 | 24,618 | 14,987 | synthesis |

The tile's Vt share was counted on the routed layout before the hold ECO,
which adds three buffers.

## Open items

- **Top drop.** The stream columns take power only on M5 from the channels,
  and their north ends drop 4.1% (VDD) and 4.5% (VSS) against the top's 2.0%
  share. More metal is needed in the columns beside the tiles, where the M6
  stream pins now leave no room. This is a floorplan decision.
- **Top routing rules.** 136 M5 and 16 M4 line ends of the top's wires lie in
  the end-of-line keepout of the tile's obstructions at the tile edges, after
  the obstructions beside each pin were put back to clear an LVS short of
  run 009.
- **Top full sign-off** on run 010, with DRC and the `levels` check, has not
  run.
- **Own checks waiting for the routed top's sign-off data:** flat clock
  insertion and skew, flat timing at every corner and mode, the idle and
  two-tile power ratios, and the drop summed over the levels at 1.25 times
  full load.
- **Clock tree.** The top uses the tree builder with the tiles' insertion
  balanced against its own registers, not the designed trunk and binary tree
  of the plan, and the `axi_clk` tree is not padded to the tiles' insertion
  (review row DR-7). The paths between the two clocks meet timing.
- **Mutants.** One survivor is left at the top, bit 19 of an idle counter,
  which needs 524,288 idle cycles and is out of reach of the bench's runs.

RTL freeze is not declared yet, so the tile outline (160.0 x 38.88 um,
144 rows, 60.5% utilization at first placement) and the top's die
(181.6 x 386.64 um, 70,214 um2) are the current values, not frozen ones.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench
and its mutants at both levels, places the tile and checks the placed
design against its constraints, supplies and floorplan targets, proves the
placed tile netlist equal to the RTL, runs the early constraint checks on
both levels, the four-state run of every bench run, and shows that every
check of the project's own rejects its bad input.

Other targets build the block by stage into `build/`, which is best made a
link to a folder outside the checkout:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | Synthesized netlists |
| `make place-tile`, `make place-top` | Placed layouts, timing reports, pictures and the floorplan check |
| `make final-tile`, `make eco-tile` | Routed tile, its hold ECO, GDS and views |
| `make final-top` | Routed top and its GDS |
| `make own-checks` | The project's own scripts for what sign-off does not measure |

The sign-off command `signoff` is required. `signoff run signoff/vxu_tile.toml`
and `signoff run signoff/vxu.toml` judge the two levels, tile first. The
tools for synthesis, layout, simulation and equivalence, their versions and
the step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan,
  clocking, budgets and verification plan
- `doc/interface.rst`: ports, instruction word, pipeline edges, register
  map and every case where requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
