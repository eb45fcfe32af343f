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

*The routed top of release 1.1 after its hold ECO, 181.6 x 386.64 um, with
the eight tiles in mirrored pairs (record 018, build of 6eca293).*

## Releases

Release 1.1 recovers power and area at the same function, outline, pins and
constraints (records 016 to 018). Against release 1.0, the hold repairs use
the library's delay cells and keep no slack in hand beyond their margin,
the fractional-drive logic cells are allowed to repair, the tile's port
buffers stand beside its pins, the top's port buffers are the smallest RVT
buffer, and the top recovers power after its tree. The layouts of release
1.1 come from commit 6eca293 and were signed off on a step-by-step build
(record 018). The tile passes sign-off with the release bars (`SIGNOFF PASS
vxu_tile`, 28 passed). The top's sign-off ran every check but its deck,
mutants and coverage, in three runs on the same layout. All of them passed
but the goals: the throughput and outline goals are met, and the power goal
of 121.0 mW is missed (122.52 mW) and stands open in `signoff/pending`, so
the top cannot pass the release bars. The one `make signoff` of a clean
checkout that a release needs has not been made for release 1.1. The
figures below come from record 018, on the build of 6eca293. The later
commits change documents, comments and `signoff/pending`, and make the hold
ECO stop when it reads no path from sign-off's hold report; none changes a
layout.

Release 1.0 is commit ea436c5, whose build inputs equal those of c812d34.
One `make signoff` ran on a clean checkout of ea436c5 with an empty
`build/` and passed in one go (record 015), giving `SIGNOFF PASS vxu_tile`
(28 passed) and `SIGNOFF PASS vxu` (30 passed) with the release bars, every
own check with a pass and the hand-off views. Release 1.0 is rebuilt by
`make signoff` in a clean checkout of ea436c5 with an empty `build/`. The
run table and the record of every deciding run are in `runs/runs.rst`.

RTL freeze is declared at commit 93b1106, the last commit that changed the
RTL. The outline is frozen and locked as a goal on `die_area_um2`: the tile
is 160.0 x 38.88 um (6,221 um2, 144 rows of 0.27 um) and the top's die is
181.6 x 386.64 um (70,214 um2), with the tiles taking 49,766 um2 and the
top's own cells 4,061 um2. The block places 8 x 26,842 + 28,854 = 243,590
cells, against the specification's estimate of about 231,000; records 016
and 017 break the cells and the power down by cause.

## Targets and measured results

The targets of the block implementation specification are compared below
with the measured figures of the release 1.1 layouts (record 018, build of
commit 6eca293).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +15.0 ps | +27.9 ps; flat +27.9 ps | sign-off slack; own flat timing |
| Hold slack at FF, func and shift | >= 0 | +6.4 ps | +6.6 ps; flat +3.4 ps | sign-off slack; own flat timing |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| SLVT share of cells | <= 25% | 6.8% | 0.8% | own script, `make own-vt-share` |
| Clock insertion, pin to any flop | <= 600 ps | 197 ps | 486 to 535 ps flat | sign-off clocks; own flat clock tree |
| Clock skew | <= 100 ps | 16.5 ps | 48.7 ps flat | as above |
| Port registers from their mean | within 45 ps | 7.1 ps | 23.7 ps flat | as above |
| Idle power share of full load | <= 15% | | 7.7% (9.40 mW) | own script, `make own-power-ratios` |
| Two-tile power share of full load | <= 40% | | 30.6% (37.54 mW) | as above |
| Static IR drop at full load | tile 0.4%, top 2.0% | 0.15% VDD, 0.17% VSS | 1.74% VDD, 1.91% VSS | sign-off ir |
| Static IR drop, levels summed, 1.25 x full load | <= 3% per rail | | 2.37% VDD, 2.59% VSS | own script, `make own-ir-sum` |
| Timing model against the top's own timing | within 10 ps | | within 6.9 ps (SS and FF) | own script, `make own-model-check` |
| Router and LEF rules | no marker | 0 | 0 | sign-off routing |
| DRC | no marker beyond a stock block's | 0 (36 of 64 windows) | not run on 1.1 | sign-off drc |
| Outline (locked goal on die_area_um2) | tile 6,221, top 70,214 um2 | 6,220.8 | 70,213.8 | sign-off goals |
| Full-load power at SS | estimate only | 13.31 mW | 122.5 mW (tiles 106.5) | sign-off power |
| Coverage, lines and branches | >= 90% | 100% | 100% (1.0) | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 (1.0) | sign-off mutants |
| Cells (synthesized) | tile 54,000, top 30,000 | 24,618 | 15,088 | synthesis |

The release's own targets are compared with release 1.0 below (record 015
at commit ea436c5, and record 018 at commit 6eca293). The margins are
sign-off's at each level and the own flat timing check's across it. The two
missed targets are listed in `signoff/pending`.

| Figure | Release 1.1 target | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Full-load power at SS, block | <= 121.0 mW | 127.74 mW | 122.52 mW (open) |
| Idle power | <= 9.6 mW | 9.65 mW | 9.40 mW |
| Two-tile power | <= 38.9 mW | 38.93 mW | 37.54 mW |
| Placed cells, tile / top / block | block <= 245,000 | 27,491 / 35,063 / 255,001 | 26,842 / 28,854 / 243,590 |
| Setup at SS, tile / top / flat | >= +20 ps | +29.2 / +119.2 / +29.2 ps | +15.0 (missed) / +27.9 / +27.9 ps |
| Hold at FF, tile / top / flat | >= +5, flat >= +2.5 ps | +7.4 / +6.3 / +2.5 ps | +6.4 / +6.6 / +3.4 ps |
| Drop at full load, top VDD / VSS | within limits | 1.77% / 1.93% | 1.74% / 1.91% |
| SLVT share, tile / top | no higher than 1.0 | 7.9% / 2.1% | 6.8% / 0.8% |

## Open items and known weaknesses

- **Release 1.1 not signed off in full.** The release 1.1 layouts were
  signed off on a step-by-step build (record 018): the tile in full with
  the release bars, the top without its deck, mutant and coverage checks.
  The one `make signoff` of a clean checkout that closes a release has not
  been run for release 1.1.
- **Power goal.** The release's goal of 121.0 mW at full load is missed by
  1.3% (122.5 mW) and stands open in `signoff/pending`, so the top cannot
  pass the release bars. The tile's registers and clock tree draw 58% of
  its power and are clocked every cycle at full load (records 016 and 017).
- **Tile setup margin.** The tile's setup slack at SS is +15.0 ps, under
  the release's margin of +20 ps, on the path from `instr_valid` to the
  decoded instruction register, which hold repair padded with delay cells.
  A tile built with a setup margin of 20 ps read +41.3 ps but placed 208
  more cells, which puts the block over its cell target (record 018). The
  miss is listed in `signoff/pending` as a row of the project's own, since
  sign-off's limit there is 0 ps.
- **Thin flat hold margin.** Flat hold at FF is +3.4 ps at its worst in
  release 1.1 (release 1.0: +2.47 ps on `stream_e_in[370]` into the west
  column's arriving register, where the top alone read +6.32 ps, because in
  flat timing the port budget counts from a register mean that includes the
  tiles' registers). Record 014 and this list named `scan_in[4]` for the
  1.0 figure; that path is the worst one into a tile
  (`make own-functional-paths`).
- **Hold cells.** The stream inputs' budgets count from the port
  registers' mean arrival while the 5% early and late derates part the
  capturing register from that mean by about 40 ps at hold, so every stream
  input needs a hold delay (records 013 and 014). Release 1.1 gives it with
  delay cells: the top's layout C of record 017 has 4,374 hold cells,
  against 7,908 in release 1.0.
- **Column target.** The column branches are padded on the flow's
  estimates. In release 1.0 they came out 12 ps ahead of the tiles'
  registers in flat timing; in release 1.1 the port registers' flat mean is
  505.5 ps against 508.6 ps, and the gap to the tiles' registers was not
  measured again. Nothing in the flow measures and corrects that gap.
- **Side-pin ECO.** The top's ECO keeps M5 out of a 0.3 um band inside the
  tiles' side edges, because the tile's abstract does not show the tile's
  own V4 at a side pin's end (record 013). An abstract that showed it would
  remove the need for the band.
- **Margins.** The top's drop on VSS is 1.91% against its 2.0% share.
- **Bench time.** The top's idle run idles past 524,288 edges to reach the
  carry into bit 19 of the idle counters, and all runs take 43 s together,
  over the 40 s that sign-off's bench asks for; gate simulation and the
  mutant check take longer with it.
- **Tile placement.** The tile has no placement fences, and its units lie
  side by side from west to east rather than in one half per lane
  (`runs/vxu_tile_units.png`, specification section 7.1). Lane regions were
  tried in three arrangements and none matched the free placement
  (record 017, design review DR-18).
- **Equivalence in sign-off.** Sign-off's comparison of the tile's final
  netlist with the RTL leaves 187 of 13,859 compare points (product bits of
  the lanes' multiply-add) to random runs of 20,000 cycles. The project's
  own equivalence proof of both levels' final netlists covers them, and
  from release 1.1 on it is one of the own checks of `make signoff`.
- **Power count at the tile pins.** The tile's power run counts its
  outputs' budget load of 4 fF, and the top's run counts the real wire on
  the same nets (0.76 fF on average, 3.06 fF at most), so the block's power
  figure counts that switching twice (record 016).
- **DRC coverage.** Sign-off's deck ran on 36 of the release 1.1 tile's
  64 windows and on 149 of the release 1.0 top's 741, as it draws them; the
  others were not checked, and the deck has not run on the release 1.1 top
  (integration notes, section 10).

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
| `make own-equivalence-final`, `make own-equivalence-final-bad` | Equivalence proof of both levels' final netlists against the RTL (one of the own checks), and its bad case |
| `make own-functional-paths` | The worst functional paths of each level and flat, with and without scan ports, into `build/own/functional` |
| `make views` | Hand-off views of both levels in `build/views`, with their list |
| `make clock-report-top`, `make cell-breakdown`, `make cell-breakdown-tile` | The top's clock arrivals by group with the trunk's routed lengths, and each level's cells and power by cause |
| `make picture-tile`, `make picture-top` | The pictures in `runs/` |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the sign-off command at each level with the release bars, the own checks, the functional path report and the views |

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
