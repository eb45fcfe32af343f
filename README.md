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
in mirrored pairs (runs 014 and 015, which built identical layouts).*

## Releases

Release 1.1 recovers power and area at the same function, outline, pins and
constraints (record 017). Against release 1.0, the hold repairs use the
library's delay cells and keep no slack in hand beyond their margin, the
fractional-drive logic cells are allowed to repair, the tile's port buffers
stand beside its pins, the top's port buffers are the smallest RVT buffer,
and the top recovers power after its tree. On the step-by-step build of
record 017 the block draws 122.9 mW at full load (release 1.0: 127.7 mW)
and places 8 x 26,886 + 29,064 = 244,152 cells (release 1.0: 255,001). The
release's power goal of 121.0 mW, judged by the top's sign-off, is not met
and stands open in `signoff/pending`. The clean release run of release 1.1
has not been made yet, so the targets table below is still that of release
1.0.

Release 1.0 is commit ea436c5, whose build inputs equal those of c812d34.
One `make signoff` ran on a clean checkout of ea436c5 with an empty
`build/` and passed in one go (record 015), giving `SIGNOFF PASS vxu_tile`
(28 passed) and `SIGNOFF PASS vxu` (30 passed) with the release bars, every
own check with a pass and the hand-off views. Release 1.0 is rebuilt by
`make signoff` in a clean checkout of ea436c5 with an empty `build/`. The
run table and the record of every deciding run are in `runs/runs.rst`.

RTL freeze is declared at commit 93b1106, the last commit that changed the
RTL. The outline is frozen and locked as a goal on `die_area_um2`: the tile
is 160.0 x 38.88 um (6,221 um2, 144 rows of 0.27 um), 61.4% utilized, and
the top's die is 181.6 x 386.64 um (70,214 um2), with the tiles taking
49,766 um2 and the top's own cells 4,838 um2. The block places 8 x 27,491 +
35,063 = 255,001 cells, against the specification's estimate of about
231,000; records 013 and 014 break the top's cells down by cause.

## Targets and measured results

The targets of the block implementation specification are compared below
with the measured figures of the release run at commit ea436c5 (record
015, the same layouts and figures as record 014).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +29.2 ps | +119.2 ps; flat +29.2 ps | sign-off slack; own flat timing |
| Hold slack at FF, func and shift | >= 0 | +7.4 ps | +6.3 ps; flat +2.5 ps, +7.4 ps inside the tiles | sign-off slack; own flat timing |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| SLVT share of cells | <= 25% | 7.9% | 2.1% | own script, `make own-vt-share` |
| Clock insertion, pin to any flop | <= 600 ps | 197 ps | 493 to 534 ps flat | sign-off clocks; own flat clock tree |
| Clock skew | <= 100 ps | 22.7 ps | 40.2 ps flat | as above |
| Port registers from their mean | within 45 ps | 5.8 ps | 17.0 ps flat | as above |
| Idle power share of full load | <= 15% | | 7.6% (9.6 mW) | own script, `make own-power-ratios` |
| Two-tile power share of full load | <= 40% | | 30.5% (38.9 mW) | as above |
| Static IR drop at full load | tile 0.4%, top 2.0% | 0.18% | 1.77% VDD, 1.93% VSS | sign-off ir |
| Static IR drop, levels summed, 1.25 x full load | <= 3% per rail | | 2.44% VDD, 2.63% VSS | own script, `make own-ir-sum` |
| Timing model against the top's own timing | within 10 ps | | within 6.1 ps (SS and FF) | own script, `make own-model-check` |
| Router and LEF rules | no marker | 0 | 0 | sign-off routing |
| DRC | no marker beyond a stock block's | 0 | 0 (149 of 741 windows) | sign-off drc |
| Outline (locked goal on die_area_um2) | tile 6,221, top 70,214 um2 | 6,220.8 | 70,213.8 | sign-off goals |
| Full-load power at SS | estimate only | 13.3 mW | 127.7 mW (tiles 106.7) | sign-off power |
| Coverage, lines and branches | >= 90% | 100% | 100% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 | sign-off mutants |
| Cells (synthesized) | tile 54,000, top 30,000 | 24,618 | 15,032 | synthesis |

## Open items and known weaknesses

- **Thin flat hold margin.** In release 1.0 flat hold at FF is +2.47 ps at
  its worst, on `stream_e_in[370]` into the west column's arriving
  register, where the top alone reads +6.32 ps, because in flat timing the
  port budget counts from a register mean that includes the tiles'
  registers. Record 014 and this list named `scan_in[4]` for that figure;
  that path is the worst one into a tile, at +19.8 ps
  (`make own-functional-paths`). Release 1.1 pads the top's ends under
  7 ps in its hold ECO for this reason.
- **Hold cells.** The stream inputs' budgets count from the port
  registers' mean arrival while the 5% early and late derates part the
  capturing register from that mean by about 40 ps at hold, so every stream
  input needs a hold delay (records 013 and 014). Release 1.1 gives it with
  delay cells (about 4,100 at the top, against 5,947 buffers in release
  1.0).
- **Column target.** The column branches are padded on the flow's estimates
  and come out 12 ps ahead of the tiles' registers in flat timing of the
  routed block; nothing measures and corrects that gap in the flow.
- **Side-pin ECO.** The top's ECO keeps M5 out of a 0.3 um band inside the
  tiles' side edges, because the tile's abstract does not show the tile's
  own V4 at a side pin's end (record 013). An abstract that showed it would
  remove the need for the band.
- **Margins.** The top's drop on VSS is 1.93% against its 2.0% share.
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
  netlist with the RTL leaves 190 of its 4,489 registers' next states
  (product bits of the lanes' multiply-add) to random runs of 20,000 cycles.
  The project's own equivalence proof of both levels' final netlists covers
  them (record 015), and from release 1.1 on it is one of the own checks of
  `make signoff`.
- **Power goal.** The release's goal of 121.0 mW at full load is missed by
  1.6% (122.9 mW, record 017) and stands open in `signoff/pending`, so the
  top cannot pass sign-off with the release bars. The tile's registers and
  clock tree draw 58% of its power and are clocked every cycle at full
  load.
- **Power count at the tile pins.** The tile's power run counts its
  outputs' budget load of 4 fF, and the top's run counts the real wire on
  the same nets (0.76 fF on average, 3.06 fF at most), so the block's power
  figure counts that switching twice (record 016).
- **DRC coverage.** Sign-off's deck ran on 149 of the top's 741
  windows and 36 of the tile's 64, as it draws them; the others were not
  checked (integration notes, section 10).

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
