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
the eight tiles in mirrored pairs (record 019, clean run of 0171acb).*

## Releases

Release 1.1 recovers power and area at the same function, outline, pins and
constraints (records 016 to 019). Against release 1.0, the hold repairs use
the library's delay cells, keep no slack in hand beyond their margin and,
at the tile, keep 20 ps of setup at the ends that they pad; the
fractional-drive logic cells are allowed to repair; the tile's port buffers
stand beside its pins and the top's are the smallest RVT buffer; the tile's
clock tree has wider leaf clusters and RVT leaf buffers; after setup repair,
the tile's LVT and SLVT cells with 30 ps of setup slack take their RVT
twins; the top's tree carries no skew on purpose; and the tile's abstract
obstructs M1 to M3 over its whole outline. The layouts of release 1.1 are
built from commit 0171acb. One `make signoff` ran on a clean checkout of
that commit with an empty `build/` and passed in one go (record 019):
`SIGNOFF PASS vxu_tile` (28 passed) and `SIGNOFF PASS vxu` (30 passed)
with the release bars, the release's power goal judged by sign-off
(120.21 mW, at most 121.0), every own check with a pass, the functional
path report and the hand-off views. The figures below come from that run.
One release target is missed: the top keeps 2.3% SLVT cells against
release 1.0's 2.1%; it is listed in `signoff/pending` (open items below).
The later commits change documents, `runs/signoff.csv`, `signoff/pending`
and `tools/README.rst`, and take back two changes of the threshold voltage
recovery that were not signed off in a clean run (record 019), so that
their build inputs equal those of 0171acb.

Release 1.0 is commit ea436c5, whose build inputs equal those of c812d34.
One `make signoff` ran on a clean checkout of ea436c5 with an empty
`build/` and passed in one go (record 015), giving `SIGNOFF PASS vxu_tile`
(28 passed) and `SIGNOFF PASS vxu` (30 passed) with the release bars, every
own check with a pass and the hand-off views. Release 1.0 is rebuilt by
`make signoff` in a clean checkout of ea436c5 with an empty `build/`, and
release 1.1 likewise from 0171acb or from the commit of this README, whose
build inputs are the same. The run table and the record of every deciding
run are in `runs/runs.rst`.

RTL freeze is declared at commit 93b1106, the last commit that changed the
RTL. The outline is frozen and locked as a goal on `die_area_um2`: the tile
is 160.0 x 38.88 um (6,221 um2, 144 rows of 0.27 um) and the top's die is
181.6 x 386.64 um (70,214 um2), with the tiles taking 49,766 um2 and the
top's own cells 4,088 um2. The block places 8 x 26,936 + 29,062 =
244,550 cells, against the specification's estimate of about 231,000;
records 016, 017 and 019 break the cells and the power down by cause.

## Targets and measured results

The targets of the block implementation specification are compared below
with the measured figures of release 1.1 (record 019, the clean run of
commit 0171acb).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 | +26.9 ps | +41.4 ps; flat +26.9 ps | sign-off slack; own flat timing |
| Hold slack at FF, func and shift | >= 0 | +6.4 ps | +10.0 ps; flat +3.8 ps | sign-off slack; own flat timing |
| Results per cycle, sustained run | 16 | 16 | 16 | testbench, `test=workload` |
| Latency, arriving to departing register | <= 18 (two ALUs) | 17 | 17 | testbench |
| SLVT share of cells | <= 25% | 6.0% | 2.3% | own script, `make own-vt-share` |
| Clock insertion, pin to any flop | <= 600 ps | 238 ps | 524 to 583 ps flat | sign-off clocks; own flat clock tree |
| Clock skew | <= 100 ps | 19.3 ps | 58.9 ps flat | as above |
| Port registers from their mean | within 45 ps | 8.0 ps | 33.9 ps flat | as above |
| Idle power share of full load | <= 15% | | 7.7% (9.30 mW) | own script, `make own-power-ratios` |
| Two-tile power share of full load | <= 40% | | 30.7% (36.89 mW) | as above |
| Static IR drop at full load | tile 0.4%, top 2.0% | 0.17% VDD, 0.18% VSS | 1.70% VDD, 1.86% VSS | sign-off ir |
| Static IR drop, levels summed, 1.25 x full load | <= 3% per rail | | 2.34% VDD, 2.55% VSS | own script, `make own-ir-sum` |
| Timing model against the top's own timing | within 10 ps | | within 7.7 ps (SS and FF) | own script, `make own-model-check` |
| Router and LEF rules | no marker | 0 | 0 | sign-off routing |
| DRC | no marker beyond a stock block's | 0 (36 of 64 windows) | 0 (149 of 741 windows) | sign-off drc |
| Outline (locked goal on die_area_um2) | tile 6,221, top 70,214 um2 | 6,220.8 | 70,213.8 | sign-off goals |
| Full-load power at SS | release goal 121.0 mW | 12.99 mW | 120.21 mW (tiles 103.9) | sign-off power and goals |
| Coverage, lines and branches | >= 90% | 100% | 100% | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 20 | 30, 20 | sign-off mutants |
| Cells (synthesized) | tile 54,000, top 30,000 | 24,618 | 15,080 | synthesis |

The release's own targets are compared with release 1.0 below (record 015
at commit ea436c5, record 019 at commit 0171acb). The margins are
sign-off's at each level and the own flat timing check's across it. Every
target is met but the top's SLVT share, which is listed in
`signoff/pending`.

| Figure | Release 1.1 target | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Full-load power at SS, block | <= 121.0 mW | 127.74 mW | 120.21 mW |
| Idle power | <= 9.6 mW | 9.65 mW | 9.30 mW |
| Two-tile power | <= 38.9 mW | 38.93 mW | 36.89 mW |
| Placed cells, tile / top / block | block <= 245,000 | 27,491 / 35,063 / 255,001 | 26,936 / 29,062 / 244,550 |
| Setup at SS, tile / top / flat | >= +20 ps | +29.2 / +119.2 / +29.2 ps | +26.9 / +41.4 / +26.9 ps |
| Hold at FF, tile / top / flat | >= +5, flat >= +2.5 ps | +7.4 / +6.3 / +2.5 ps | +6.4 / +10.0 / +3.8 ps |
| Port registers from their mean, flat | <= 35 ps | 17.0 ps | 33.9 ps |
| Drop at full load, top VDD / VSS | within limits | 1.77% / 1.93% | 1.70% / 1.86% |
| Summed drop at 1.25 x, VDD / VSS | <= 3% | 2.44% / 2.63% | 2.34% / 2.55% |
| SLVT share, tile / top | no higher than 1.0 | 7.9% / 2.1% | 6.0% / 2.3% (top missed) |

## Open items and known weaknesses

- **The top's SLVT share.** The top keeps 2.3% SLVT cells (release 1.0:
  2.1%), against the release's target of no more than release 1.0's. On
  the recovered tiles the top's worst slack after its tree is under the
  floor of its power recovery, which is then taken back whole. One attempt,
  the tile's threshold voltage recovery applied at the top too, cut the
  share to 1.4% on a step-by-step build, but it also moved the top's own
  clock trunk and padding buffers to RVT (it knows the clock network by the
  tree builder's names only), and its clean run failed sign-off's port
  register window (61.2 ps against 45.5 ps). It was taken back. A second
  attempt that keeps every cell driving a clock net read 0.5% SLVT and
  passed sign-off's clock checks on a step-by-step build (commit cacd30e).
  Its clean run passed sign-off at both levels with the release bars, but
  the own model check failed (the hold of `s_axi_araddr[4]` at SS, model
  14.0 ps more optimistic than the top's own timing, limit 10 ps), so it is
  not part of the release and was taken back on main. The item is listed
  in `signoff/pending` (record 019).

- **Thin margins of release 1.1.** The block places 244,550 cells
  against the release's 245,000, the flat port registers lie 33.9 ps
  from their mean against the release's 35 ps, and the top's VSS drop is
  1.86% against its 2.0% share. A later change that adds cells or
  moves the column registers needs these measured again.
- **Tile insertion over its plan share.** The tile's tree, rebuilt for
  power, reaches its registers after about 238 ps against the plan's share
  of 220 ps, and the block's clock after 524 to 583 ps in flat timing against
  the limit of 600 ps (design review DR-19, record 019).
- **Thin flat hold margin.** Flat hold at FF is +3.8 ps at its worst
  (release 1.0: +2.47 ps on `stream_e_in[370]` into the west column's
  arriving register, where the top alone read +6.32 ps, because in flat
  timing the port budget counts from a register mean that includes the
  tiles' registers). The flat timing check names its worst path across
  the tile boundary, which starts at a `scan_in` port; `make
  own-functional-paths` reports the worst paths over all paths and those
  of the function alone, at each level and flat.
- **Hold cells.** The stream inputs' budgets count from the port
  registers' mean arrival while the 5% early and late derates part the
  capturing register from that mean by about 40 ps at hold, so every stream
  input needs a hold delay (records 013 and 014). Release 1.1 gives it with
  delay cells.
- **The top's hold ECO and sign-off time the stream inputs apart.** The
  ECO times the port budgets from the register nearest the mean arrival
  that its own session picks, and sign-off from its own; the two read the
  same end up to 4 ps apart. The ECO therefore pads every end under 10 ps
  and the ends of sign-off's ten worst paths of the routed top (records 017
  and 019).
- **Column target.** The column branches are padded on the flow's
  estimates. In release 1.0 they came out 12 ps ahead of the tiles'
  registers in flat timing; the gap was not measured again in release 1.1.
  Nothing in the flow measures and corrects that gap.
- **Side-pin ECO.** The top's ECO keeps M5 out of a 0.3 um band inside the
  tiles' side edges, because the tile's abstract does not show the tile's
  own V4 at a side pin's end (record 013). An abstract that showed it would
  remove the need for the band. Whether the tile's M6 keepout beside its
  side pins is needed was not tried (record 017).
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
  netlist with the RTL leaves 61 of 13,859 compare points (product bits of
  the lanes' multiply-add) to random runs of 20,000 cycles. The project's
  own equivalence proof of both levels' final netlists covers them, and it
  is one of the own checks of `make signoff`.
- **Power count at the tile pins.** The tile's power run counts its
  outputs' budget load of 4 fF, and the top's run counts the real wire on
  the same nets (0.76 fF on average, 3.06 fF at most), so the block's power
  figure counts that switching twice (record 016).
- **Scan flops by threshold voltage.** The threshold voltage recovery also
  moves scan flops between their LVT and RVT cells, which are on the list
  of cells that synthesis and repair may not choose; the swap keeps each
  flop's function and footprint, and sign-off's scan-free comparison and
  the own equivalence proof and scan shift check pass on the result.
- **DRC coverage.** Sign-off's deck ran on 36 of the release 1.1 tile's
  64 windows and on 149 of the top's 741, as it draws them; the others were
  not checked (integration notes, section 10).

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
