# ==============================================================================
# own_checks.mk : project checks beside sign-off
# ==============================================================================

OWN        := build/own
OWN_PYTHON := /usr/bin/python3
OWN_BAD    := tests/cases/own

# Routed results from sign-off by default. OWN_STAGE=placed runs scan-shift and
# vt-share on the placed layouts, and clock-tree and flat-timing as a preview
# that always fails.
OWN_STAGE ?= final

# Flat timing reads the hierarchy in OpenSTA
OWN_TIMER ?= sta

OWN_CHECKS := own-scan-shift own-xcheck own-vt-share own-clock-tree own-flat-timing own-power-ratios own-ir-sum \
              own-model-check own-equivalence-final

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) own-scan-shift-tile own-scan-shift-top own-power-runs

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------
# Every check runs, and the summary fails if any of them failed.
own-checks:
	@mkdir -p $(OWN); failed=0; : > $(OWN)/summary.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then echo "pass  $$check" >> $(OWN)/summary.txt; \
	  else echo "FAIL  $$check" >> $(OWN)/summary.txt; failed=1; fi; \
	done; cat $(OWN)/summary.txt; exit $$failed

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------
own-scan-shift: own-scan-shift-tile own-scan-shift-top

own-scan-shift-tile:
	$(OWN_PYTHON) scripts/own/scan_shift.py --level tile --stage $(OWN_STAGE)

own-scan-shift-top:
	$(OWN_PYTHON) scripts/own/scan_shift.py --level top --stage $(OWN_STAGE)

# ------------------------------------------------------------------------------
# Four-state runs after reset
# ------------------------------------------------------------------------------
own-xcheck:
	tools/xcheck.sh

# ------------------------------------------------------------------------------
# Threshold flavour shares
# ------------------------------------------------------------------------------
own-vt-share:
	$(OWN_PYTHON) scripts/own/vt_share.py --stage $(OWN_STAGE)

# ------------------------------------------------------------------------------
# Flat clock tree and timing
# ------------------------------------------------------------------------------
own-clock-tree:
	$(OWN_PYTHON) scripts/own/flat.py clock-tree --stage $(OWN_STAGE) --timer $(OWN_TIMER)

own-flat-timing:
	$(OWN_PYTHON) scripts/own/flat.py timing --stage $(OWN_STAGE) --timer $(OWN_TIMER)

# ------------------------------------------------------------------------------
# Power ratios and summed drop
# ------------------------------------------------------------------------------
# Sign-off's power check measures the idle and two-tile runs on the final
# netlist. The configurations need the workload entry of [vars] for this.
# The workloads are given as plusargs, so that the top's idle run leaves out
# the half million idle cycles of its +idle_carry part.
OWN_WORKLOADS := idle two_tile

own-power-runs:
	$(foreach workload,$(OWN_WORKLOADS),\
	  signoff run signoff/vxu_tile.toml --only power -D workload=+test=$(workload) \
	    --out $(OWN)/power/vxu_tile_$(workload) ; \
	  signoff run signoff/vxu.toml --only power -D workload=+test=$(workload) \
	    --out $(OWN)/power/vxu_$(workload) ;) true

own-power-ratios:
	$(OWN_PYTHON) scripts/own/power_ratios.py

own-ir-sum:
	$(OWN_PYTHON) scripts/own/ir_sum.py

# ------------------------------------------------------------------------------
# Equivalence of the final netlists
# ------------------------------------------------------------------------------
# Sign-off's comparison of the tile's final netlist with the RTL proves 4,299
# of the 4,489 registers' next states and leaves the other 190 (product bits
# of the lanes' multiply-add) to random runs of 20,000 cycles (record 015).
# CI proves the placed tile netlist. This check proves the final netlist of
# each level, after the clock tree, the repairs and the hold ECO, with
# scan_en held at 0 and the tiles compared at their pins at the top, as one
# of the own checks of make signoff. Its bad case swaps one NAND2 of the
# tile's final netlist for a NOR2, which the proof must refuse.
OWN_EQUIV = $(OWN)/equivalence

.PHONY: own-equivalence-final own-equivalence-final-bad

# The final netlist of each level, from its ECO database beside the flow's
# base results
$(OWN_EQUIV)/vxu_tile.v: $(dir $(TILE_RESULTS))eco/6_final.odb
$(OWN_EQUIV)/vxu.v: $(dir $(TOP_RESULTS))eco/6_final.odb
$(OWN_EQUIV)/vxu_tile.v $(OWN_EQUIV)/vxu.v:
	tools/placed_netlist.sh $< $@

own-equivalence-final: $(OWN_EQUIV)/vxu_tile.v $(OWN_EQUIV)/vxu.v
	tools/equivalence.sh vxu_tile $(OWN_EQUIV)/vxu_tile.v $(OWN_EQUIV)/vxu_tile
	tools/equivalence.sh vxu $(OWN_EQUIV)/vxu.v $(OWN_EQUIV)/vxu

own-equivalence-final-bad: $(OWN_EQUIV)/vxu_tile.v
	sed '0,/NAND2xp5_ASAP7_75t_R /s//NOR2xp33_ASAP7_75t_R /' $< > $(OWN_EQUIV)/vxu_tile_bad.v
	! cmp -s $< $(OWN_EQUIV)/vxu_tile_bad.v
	! tools/equivalence.sh vxu_tile $(OWN_EQUIV)/vxu_tile_bad.v $(OWN_EQUIV)/vxu_tile_bad

# ------------------------------------------------------------------------------
# Worst functional paths
# ------------------------------------------------------------------------------
# A report beside sign-off's margins, not a check: the worst setup at SS and
# hold at FF of the tile, the top alone and the flat block, over all paths,
# without those from scan ports, and without those into scan pins too. It
# fails only when it cannot be made.
OWN_PATHS_ROOT ?= .

.PHONY: own-functional-paths

own-functional-paths:
	$(OWN_PYTHON) scripts/own/functional_paths.py --root $(OWN_PATHS_ROOT) --timer $(OWN_TIMER)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each check must refuse its bad input. The target fails if one accepts it.
own-checks-bad:
	@mkdir -p $(OWN)/bad; accepted=0; \
	expect_fail() { \
	  name=$$1; shift; \
	  if "$$@" > $(OWN)/bad/$$name.txt 2>&1; then echo "ACCEPTED  $$name"; accepted=1; \
	  else echo "refused   $$name: $$(grep -m1 '^FAIL' $(OWN)/bad/$$name.txt)"; fi; \
	}; \
	expect_fail scan-shift $(OWN_PYTHON) scripts/own/scan_shift.py --level tile --out $(OWN)/bad/scan \
	  --tile-netlist $(OWN_BAD)/scan_shift/vxu_tile_se_low.v; \
	mkdir -p $(OWN)/bad/xcheck && cp rtl/vxu_regfile.sv $(OWN)/bad/xcheck/vxu_regfile.sv && \
	  patch -s $(OWN)/bad/xcheck/vxu_regfile.sv $(OWN_BAD)/xcheck/bresp_no_reset.patch \
	  || { echo "the xcheck fault no longer applies to the RTL"; accepted=1; }; \
	expect_fail xcheck tools/xcheck.sh --out $(OWN)/bad/xcheck/runs \
	  --replace rtl/vxu_regfile.sv=$(OWN)/bad/xcheck/vxu_regfile.sv axi; \
	expect_fail vt-share $(OWN_PYTHON) scripts/own/vt_share.py --level tile --def $(OWN_BAD)/vt_share/slvt_heavy.def; \
	expect_fail clock-tree $(OWN_PYTHON) scripts/own/flat.py clock-tree --results $(OWN_BAD)/clock_tree; \
	expect_fail flat-timing $(OWN_PYTHON) scripts/own/flat.py timing --results $(OWN_BAD)/flat_timing; \
	expect_fail power-ratios $(OWN_PYTHON) scripts/own/power_ratios.py --dir $(OWN_BAD)/power_ratios; \
	expect_fail ir-sum $(OWN_PYTHON) scripts/own/ir_sum.py --top-report $(OWN_BAD)/ir_sum/top_report.json \
	  --tile-report $(OWN_BAD)/ir_sum/tile_report.json; \
	expect_fail cell-breakdown $(OWN_PYTHON) scripts/own/cell_breakdown.py \
	  --power $(OWN_BAD)/cell_breakdown/instances_no_total.tsv --out $(OWN)/bad/cells; \
	expect_fail functional-paths $(OWN_PYTHON) scripts/own/functional_paths.py \
	  --results $(OWN_BAD)/functional_paths --out $(OWN)/bad/functional; \
	expect_fail drop-map $(OWN_PYTHON) scripts/own/drop_map.py --level tile --net VDD \
	  --table $(OWN_BAD)/drop_map/malformed.voltage.csv --report $(OWN_BAD)/drop_map/report.json \
	  --def $(OWN_BAD)/drop_map/vxu_tile.def --out $(OWN)/bad/drop_map.png; \
	exit $$accepted
