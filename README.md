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
edge. The block is built in ASAP7 at 1.1 GHz (909 ps) with a synchronous
550 MHz AXI4-Lite clock.

![Routed tile](runs/vxu_tile.png)

*The routed tile (160.0 x 38.88 um), run 005.*

## Status

The block is **not signed off**. The tile is routed to GDS and its full
sign-off run leaves one hold endpoint 0.7 ps short at FF, which the scripted
ECO stage pads. The top is placed on its designed floorplan with the eight
tiles in mirrored pairs, and its routing is open. Figures below come from
commit FIGURE_COMMIT and the runs named in the table; the run records are
in `runs/`.

## Targets and measured results

The targets of the block implementation specification are compared below
with the latest measured figures.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +31.4 ps | open | tile: sign-off run 005 |
| Hold slack at FF, func and shift | >= 0 | -0.7 ps (1 endpoint) | open | tile: sign-off run 005 |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| SLVT share of cells | <= 25% | open | open | own script |
| Clock insertion, pin to any flop | <= 600 ps | 163 to 201 ps inside the tile | open | tile timing view, run 005 |
| Clock skew | <= 100 ps | 31 to 39 ps (run 003) | open | sign-off |
| Idle power share of full load | <= 15% | open | open | own script |
| Two-tile power share of full load | <= 40% | open | open | own script |
| Static IR drop at 1.25 x full load | <= 3% | open | open | sign-off and own script |
| Cells | tile <= 54,000, top <= 30,000 | 27,985 placed | 30,130 at the tree | runs 005, 006 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench
and its mutants at both levels, places the tile and checks the placed
design, proves the placed tile netlist equal to the RTL, and runs the early
constraint checks on both levels.

Other targets build the block by stage, each into `build/` (a link to a
folder outside the checkout is the usual set-up):

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | Synthesized netlists |
| `make place-tile`, `make place-top` | Placed layouts, timing reports, pictures and the floorplan check |
| `make abstract-tile` | Tile LEF and Liberty views (SS, TT, FF) |
| `make final-tile`, `make eco-tile` | Routed tile, GDS and the hold ECO |
| `make own-checks` | The project's own sign-off scripts |

The sign-off command `signoff` is required; `signoff run signoff/vxu_tile.toml`
and `signoff run signoff/vxu.toml` judge the two levels. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each
runs are listed in `tools/README.rst`.

## Open items

Every open sign-off item stands in `signoff/pending` with its figure. The
main ones are:

- Top routing: the tile pins must land on the top's tracks in both
  orientations of the mirrored pairs.
- Top clock tree: the designed trunk and binary tree are not built yet, and
  the stock tree leaves hold misses at the stream-column registers.
- Mutants at the top: 22 of 30 drawn mutants are caught, against 26.
- Power ratios, IR drop at 1.25 x full load, flat timing and SLVT share
  wait for the routed top.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan,
  clocking, budgets and verification plan
- `doc/interface.rst`: ports, instruction word, pipeline edges, register
  map and every case where requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
