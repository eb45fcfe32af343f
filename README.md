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

*The routed top after its ECO, 181.6 x 386.64 um, with the eight tiles in
mirrored pairs (record 022, clean run of 0ffecf7).*

## Status

The layouts of both levels are built from commit 0ffecf7. Of the later
commits, 6b88c5a changes the ECO script (its setup check calls the
existing `worst_output_slack` instead of a copy) and a comment of the
top's configuration; both ECOs, run again with it on the routed databases
of the run below, gave the same DEFs byte for byte. The others change
documents, `runs/`, `runs/signoff.csv` and `signoff/pending` only. One `make signoff` ran on a clean checkout of 0ffecf7 with an empty
`build/` and the release bars (record 022):

- `SIGNOFF PASS vxu_tile` (28 passed, its record check included).
- `SIGNOFF PASS vxu` (30 passed; levels, goals and record included; the
  power goal met at 120.50 mW against 121.0).
- The own checks: scan shift, four-state, SLVT share, flat clock tree
  (port registers within 14.9 ps of their mean, skew 38.6 ps, insertion
  511 to 550 ps), flat timing (setup +20.7 ps at SS, hold +6.0 ps at FF,
  both modes), summed drop, the timing model check (every port within
  1.3 ps of the top's own timing) and the equivalence proof of both final
  netlists pass; the power ratios fail as listed (idle 21.8%, two tiles
  41.3%).

The tile is that of record 021 cell for cell (its DEF is the same byte for
byte), and so is the top up to its routed database; the top's hold ECO
differs (record 022).

Against release 1.1 (commit 0171acb, record 019), these layouts carry:

- **Streams after power-up.** Each tile has an output `busy` (its decode
  register or a lane holds a valid bit or a result write enable), and the
  top's clock gate of each tile stays enabled while it is high. Before, a
  tile's clock could stop after power-up with a result write enable set,
  and the stream column then merged a stale result into every passing word
  until the first core reset. The departing words are now known from edge
  19 after power-up (14 with one ALU), whatever `rst_n` does (Interface
  Specification, section 3.1). The power-up bench (`make ci-powerup`)
  checks this from random register states and fails on the RTL without
  the fix.
- **`scan_en` timed in the shift mode.** The shift constraints of both
  levels leave `scan_en` free, so its paths to every SE pin are timed
  against its shift budget (3.0 ns at the top, 4.0 ns at the tile, in the
  10 ns period). The hold ECO of both levels frees it too and pads its
  short ends.
- **Power runs with the streams changing.** The idle and two-tile runs of
  the testbench drive every stream word new in every cycle.
- **Layout of the repair.** The tile's synthesis times `busy`'s budget
  from the registers' edge, as layout does, and so meets its clock instead
  of building the whole tile slower; each tile's clock gate is fixed beside
  its clock leaf before placement, so that its enable logic lies beside it
  and the tiles' clock pins are reached together; the tile's clock port
  drives one root buffer; and the ECO of each level moves cells with room
  to spare to the slower, lower-power threshold voltage on sign-off's
  parasitics (record 021).
- **The top's hold ECO by class of end.** Ends that inputs with budgets
  on `clk` drive keep 20 ps (flat timing counts those budgets from a
  register mean 9.6 ps earlier than the top alone does), those on
  `axi_clk` 10 ps and ends between registers 6 ps. Short ends first have
  their hold delay cells lengthened where setup keeps 30 ps, and only the
  rest take a cell: 93 instead of 383 (record 022).
- **The block's timing model timed as sign-off times it**, with the
  inputs of a gate that share a net taken one by one (record 022).

Release 1.1 has the power-up fault above, and its idle and two-tile ratios
(7.7% and 30.7%) were measured with the stream words held. Release 1.0 is
commit ea436c5 (record 015). Each is rebuilt by `make signoff` in a clean
checkout of its commit with an empty `build/`, and the present layouts
likewise from 0ffecf7 or from the commit of this README, whose ECO gives
the same layouts (above). The run table and the record of every deciding run are in
`runs/runs.rst`.

RTL freeze is declared at commit c3ff051, the last commit that changed the
RTL. The outline is frozen and locked as a goal on `die_area_um2`: the tile
is 160.0 x 38.88 um (6,221 um2, 144 rows of 0.27 um) and the top's die is
181.6 x 386.64 um (70,214 um2), with the tiles taking 49,766 um2 and the
top's own cells 4,046 um2. The block places 8 x 27,057 + 28,515 =
244,971 cells, against the specification's estimate of about 231,000
and the release target of 245,000; records 016, 017 and 019 break the
cells and the power down by cause.

## Targets and measured results

The targets of the block implementation specification are compared below
with the measured figures of the clean run of 0ffecf7 (record 022).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +22.1 ps | +29.8 ps; flat +20.7 ps (func) | sign-off slack; own flat timing |
| Hold slack at FF, func and shift | >= 0 | +6.2 ps | +6.1 ps; flat +6.0 ps | sign-off slack; own flat timing |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| Departing words known after power-up | edge 19 (14 with one ALU) | | met | power-up bench, `make ci-powerup` (RTL) |
| SLVT share of cells | <= 25% | 3.8% | 0.5% | own script, `make own-vt-share` |
| Clock insertion, pin to any flop | <= 600 ps | 220 ps | 511 to 550 ps flat | sign-off clocks; own flat clock tree |
| Clock skew | <= 100 ps | 18.5 ps | 38.6 ps flat | as above |
| Port registers from their mean | within 45 ps | 10.3 ps | 14.9 ps flat | as above |
| Idle power share of full load, streams changing | <= 15% | | **21.8% (26.32 mW, missed)** | own script, `make own-power-ratios` |
| Two-tile power share of full load, streams changing | <= 40% | | **41.3% (49.78 mW, missed)** | as above |
| Static IR drop at full load | tile 0.4%, top 2.0% | 0.165% VDD, 0.160% VSS | 1.714% VDD, 1.874% VSS | sign-off ir |
| Static IR drop, levels summed, 1.25 x full load | <= 3% per rail | | 2.349% VDD, 2.543% VSS | own script, `make own-ir-sum` |
| Router and LEF rules | no marker | 0 | 0 | sign-off routing |
| DRC | no marker beyond a stock block's | 0 | 0 | sign-off drc |
| Outline (locked goal on die_area_um2) | tile 6,221, top 70,214 um2 | 6,220.8 | 70,213.8 | sign-off goals |
| Full-load power at SS | release goal 121.0 mW | 13.083 mW | 120.50 mW (tiles 104.66) | sign-off power and goals |
| Coverage, lines and branches | >= 90% | 100% | 100% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 19 | 30, 20 | sign-off mutants |
| Cells (synthesized) | tile 54,000, top 30,000 | 24,771 | 15,095 | synthesis |

The release's own targets (set at release 1.1 against release 1.0) are
compared below; the margins are sign-off's at each level and the own flat
timing check's across it. No figure of 0ffecf7 misses its target.

| Figure | Release target | Release 1.1 | 85d8254 | b66dd29 | 0ffecf7 |
|---|---|---|---|---|---|
| Full-load power at SS, block | <= 121.0 mW | 120.21 mW | 122.31 mW | 120.55 mW | 120.50 mW |
| Placed cells, tile / top / block | block <= 245,000 | 26,936 / 29,062 / 244,550 | 26,960 / 29,190 / 244,870 | 27,057 / 28,805 / 245,261 | 27,057 / 28,515 / 244,971 |
| Setup at SS, tile / top / flat | >= +20 ps | +26.9 / +41.4 / +26.9 ps | +39.9 / +47.1 / +25.4 ps | +22.1 / +29.9 / +21.3 ps | +22.1 / +29.8 / +20.7 ps |
| Hold at FF, tile / top / flat | >= +5, flat >= +2.5 ps | +6.4 / +10.0 / +3.8 ps | +6.1 / +5.6 / +3.4 ps | +6.2 / +9.1 / -0.5 ps | +6.2 / +6.1 / +6.0 ps |
| Port registers from their mean, flat | <= 35 ps | 33.9 ps | 49.2 ps | 15.0 ps | 14.9 ps |
| SLVT share, tile / top | no higher than 1.0 (7.9% / 2.1%) | 6.0% / 2.3% | 8.0% / 2.7% | 3.8% / 0.5% | 3.8% / 0.5% |

The flat figures of 0ffecf7 are the worse of the functional and shift
modes; those of the earlier columns are the functional mode's.
A missed figure is in bold. Release 1.1's idle and two-tile figures (9.30
and 36.89 mW) were measured with the stream words held and are not
comparable with the present ones.

## Open items and known weaknesses

Each item below is listed in `signoff/pending` where it is a limit or a
target; records 019 to 022 give the runs.

- **Idle and two-tile power with the streams changing.** Idle 21.8% of
  full load against 15%, two tiles 41.3% against 40%. The streams pass
  every cycle whatever the block executes, and the top's stream column
  flops, repeaters, port buffers, hold cells and clock tree with the
  tiles' feedthroughs take about a fifth of full load on their own
  (record 020). Meeting 15% needs less stream power, not less tile power.
- **Thin margins.** The tile's setup at SS is +22.1 ps and flat setup at
  SS +20.7 ps (from `scan_in[30]` into tile 7's chain), 2.1 and 0.7 ps over
  the release's +20. The block places 244,971 cells, 29 under the
  release's 245,000.
- **The top's hold ECO.** Its margins (20 ps for inputs on `clk`, 10 ps
  on `axi_clk`, 6 ps between registers) and its setup floor of 30 ps were
  set on one layout and not varied. It times `scan_en`'s paths in the
  functional mode with `scan_en` freed, not in the shift mode; sign-off's
  shift mode and the own flat timing checked them on the delivered
  layout. The stream inputs still take about two hold delay cells each,
  because the column registers are clocked 43 ps after the mean of the
  top's registers (record 022).
- **Tile timing views.** The tile's views, which the top's layout and the
  block's model read, are written with the layout tool's own timing of
  gate inputs that share a net; written as sign-off times them, their arcs
  move by up to 6 ps at small slews (34 ps at the largest slews of their
  tables). The block's model is timed as sign-off times it (record 022).
- **Threshold voltage recovery floors.** The ECOs keep 25 ps of setup at
  the tile and 30 ps at the top on sign-off's parasitics; each floor was
  set on one layout and not varied (record 021).
- **Streams after power-up.** The bound of edge 19 is checked by the
  power-up bench on the RTL only, from twelve random states in each case,
  not on the netlists and not by a proof. Sign-off's mutant check leaves
  one tile mutant alive (`busy` blind to the lanes, survivor 93), since its
  bench starts from reset; the power-up bench catches it (`make
  ci-powerup-bad`).
- **Tile insertion, column target, side-pin ECO, tile placement, bench
  time, equivalence in sign-off, power count at the tile pins, scan flops
  by threshold voltage, DRC coverage.** These weaknesses of release 1.1
  stand as described in record 019 and the integration notes, section 10;
  they were not measured again but for the figures above.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the testbench,
its coverage and its mutants at both levels, the power-up stream bench and
its two bad cases, places the tile and checks the placed design against its
constraints, supplies and floorplan targets, proves the placed tile netlist
equal to the RTL, runs the early constraint checks on both levels, the
four-state run of every bench run, and shows that every check of the
project's own, and the gate ahead of detailed routing, rejects its bad
input.

Other targets build the block by stage into `build/`, which is best made a
link to a folder outside the checkout:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | Synthesized netlists |
| `make place-tile`, `make place-top` | Placed layouts, timing reports, pictures and the floorplan check |
| `make final-tile`, `make eco-tile`, `make abstract-tile` | Routed tile, its hold ECO with GDS, and its views |
| `make final-top`, `make eco-top` | Routed top, and its hold ECO with GDS |
| `make ci-powerup`, `make ci-powerup-bad` | The power-up stream bench on the RTL, and on the two bad cases that it must fail |
| `make own-checks` | The project's own scripts for what sign-off does not measure |
| `make own-equivalence-final`, `make own-equivalence-final-bad` | Equivalence proof of both levels' final netlists against the RTL (one of the own checks), and its bad case |
| `make own-functional-paths` | The worst functional paths of each level and flat, with and without scan ports, into `build/own/functional` |
| `make views` | Hand-off views of both levels in `build/views`, with their list |
| `make clock-report-top`, `make cell-breakdown`, `make cell-breakdown-tile` | The top's clock arrivals by group with the trunk's routed lengths, and each level's cells and power by cause |
| `make picture-tile`, `make picture-top` | The pictures in `runs/` |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the sign-off command at each level (with the release bars unless `SIGNOFF_FLAGS` says otherwise), the own checks, the functional path report and the views |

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
