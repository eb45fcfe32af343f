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

*The routed top after its hold ECO, 181.6 x 386.64 um, with the eight tiles
in mirrored pairs (run 013).*

## Status

Both levels are **signed off** at the specification's targets, with the
locked outline goals judged: `SIGNOFF PASS vxu_tile` (run 012) and `SIGNOFF
PASS vxu` (run 013, the top with its `levels` check on the tile's passing
run of the same GDS and its `record` check against `runs/signoff.csv`).
`signoff/pending` is empty.

The project's own checks for what the sign-off command does not measure
pass on the same layouts for scan shift through every chain, the four-state
run, SLVT share, flat clock insertion and skew, the idle and two-tile power
shares and the drop summed over the levels. Two fail: flat timing misses
hold on one stream input by 11.9 ps, and the block's timing model is off by
more than its check allows on two `axi_clk` setup arcs (see the open items).

The figures below come from commit 7b11ed7 (the later commits change only
documents, pictures, the own checks' scripts and targets, and a refactor of
the padding procedure whose rerun padded every branch identically), with the
layouts of run 012 (tile) and run 013 (top), built and signed off step by
step in one build folder. One `make signoff` from a clean checkout with an
empty `build/` has not yet been run on these layouts (see the open items).
The run table and the record of every deciding run are in `runs/runs.rst`.

RTL freeze is declared at commit 93b1106, the last commit that changed the
RTL. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and CI runs coverage at both levels. The outline
is frozen and locked as a goal on `die_area_um2`: the tile is 160.0 x 38.88
um (6,221 um2, 144 rows of 0.27 um), 61.7% utilized, and the top's die is
181.6 x 386.64 um (70,214 um2), with the tiles taking 49,766 um2 and the
top's own cells 4,909 um2 (78.1% of the die with the tiles). The block
places 8 x 27,491 + 36,137 = 256,065 cells, against the specification's
estimate of about 231,000; record 013 breaks the top's cells down by cause.

## Targets and measured results

The targets of the block implementation specification are compared below
with the measured figures (runs 012 and 013).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +29.2 ps | +55.8 ps; flat +29.2 ps | sign-off slack; own flat timing |
| Hold slack at FF, func and shift | >= 0 | +7.4 ps | +6.4 ps; flat -11.9 ps (one stream input, see open items), +7.4 ps inside the tiles | sign-off slack; own flat timing |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| SLVT share of cells | <= 25% | 7.9% | 2.4% | own script, `make own-vt-share` |
| Clock insertion, pin to any flop | <= 600 ps | 197 ps | 501 to 545 ps flat | sign-off clocks; own flat clock tree |
| Clock skew | <= 100 ps | 22.7 ps | 44.2 ps flat | as above |
| Port registers from their mean | within 45 ps | 5.8 ps | 27.0 ps flat | as above |
| Idle power share of full load | <= 15% | | 7.6% (9.7 mW) | own script, `make own-power-ratios` |
| Two-tile power share of full load | <= 40% | | 30.5% (39.1 mW) | as above |
| Static IR drop at full load | tile 0.4%, top 2.0% | 0.18% | 1.78% VDD, 1.94% VSS | sign-off ir |
| Static IR drop, levels summed, 1.25 x full load | <= 3% per rail | | 2.44% VDD, 2.63% VSS | own script, `make own-ir-sum` |
| Router and LEF rules | no marker | 0 | 0 | sign-off routing |
| DRC | no marker beyond a stock block's | 0 | 0 (149 of 741 windows) | sign-off drc |
| Outline (locked goal on die_area_um2) | tile 6,221, top 70,214 um2 | 6,220.8 | 70,213.8 | sign-off goals |
| Full-load power at SS | estimate only | 13.3 mW | 128.0 mW (tiles 106.7) | sign-off power |
| Coverage, lines and branches | >= 90% | 100% | 100% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 | sign-off mutants |
| Cells (synthesized) | tile 54,000, top 30,000 | 24,618 | 15,032 | synthesis |

## Open items and known weaknesses

- **Clean sign-off run.** The layouts above were built and signed off stage
  by stage in one build folder, with each level's layout threads fixed at
  the counts now written into the Makefile. `make signoff` from a clean
  checkout with an empty `build/` has not been run on them.
- **Column clock target.** The column registers' target carries a 35 ps
  correction measured on a build whose clock structure nets were timed
  without their wires (record 013). With the wires the column registers
  stand 19 ps after the tiles' registers (flat at SS), within every limit;
  taking the correction out should bring them about 14 ps ahead (estimate)
  and save some of the hold cells below.
- **Hold cells.** Balancing the column registers to the tiles' registers
  costs 1,286 hold cells on the paths from the tiles and 991 on the stream
  outputs; the stream inputs take 5,655 (record 013).
- **Flat timing.** The own flat timing check fails one end: hold at FF in
  the functional mode misses by 11.9 ps on `stream_e_in[483]`, whose budget
  in the flat netlist counts from a register inside tile 0. The top's own
  timing (sign-off) meets it, and the other mode and corner pairs pass.
  Taking out the 35 ps column correction should clear it (record 013).
- **Timing model.** The block's Liberty model is pessimistic by up to 27.5
  ps on the setup of `s_axi_wstrb` and `scan_en` against `axi_clk`, over the
  model check's 10 ps (integration notes, section 2); the cause is open.
- **Margins.** The top's drop on VSS is 1.94% against 2.0% (1.93% in run
  011), the flat hold inside the tiles 7.4 ps at FF (5.0 ps in run 011).
- **Bench time.** The top's idle run now idles past 524,288 edges to reach
  the carry into bit 19 of the idle counters, and all runs take 43 s
  together, over the 40 s that sign-off's bench asks for; gate simulation
  and the mutant check take longer with it.
- **Tile placement.** The tile has no placement fences, and its units lie
  side by side from west to east rather than in one half per lane
  (`runs/vxu_tile_units.png`, specification section 7.1).
- **DRC coverage.** Sign-off's deck ran on 149 of the top's 741 windows, as
  it draws them; the others were not checked in this run. The one marker
  that a first run found there (a top via over a tile's side pin) led to the
  ECO of record 013, which keeps all the tiles' side pins clear of M5.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench,
its coverage and its mutants at both levels, places the tile and checks the
placed design against its constraints, supplies and floorplan targets, proves the
placed tile netlist equal to the RTL, runs the early constraint checks on
both levels, the four-state run of every bench run, and shows that every
check of the project's own, and the gate ahead of detailed routing, rejects
its bad input.

Other targets build the block by stage into `build/`, which is best made a
link to a folder outside the checkout:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | Synthesized netlists |
| `make place-tile`, `make place-top` | Placed layouts, timing reports, pictures and the floorplan check |
| `make final-tile`, `make eco-tile`, `make abstract-tile` | Routed tile, its hold ECO with GDS, and its views |
| `make final-top`, `make eco-top` | Routed top, and its hold ECO with GDS |
| `make own-checks` | The project's own scripts for what sign-off does not measure |
| `make views` | Hand-off views of both levels in `build/views`, with their list |
| `make clock-report-top`, `make cell-breakdown` | The top's clock arrivals by group with the trunk's routed lengths, and its cells by cause |
| `make picture-tile`, `make picture-top` | The pictures in `runs/` |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the sign-off command at each level, the own checks and the views |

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
