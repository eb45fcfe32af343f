# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

CI_DIR   := build/ci
CI_CORES ?= 8
SIGNOFF  ?= signoff

.PHONY: ci-bench-tile ci-bench-top ci-place ci-place-bad ci-equivalence
.PHONY: ci-early-tile ci-early-top ci-powerup ci-powerup-bad

ci: ci-bench-tile ci-bench-top ci-place ci-place-bad ci-equivalence ci-early-tile ci-early-top
ci: own-xcheck own-checks-bad ci-grt-gate-bad ci-powerup ci-powerup-bad

# ------------------------------------------------------------------------------
# Testbench, design files, coverage and mutants at both levels
# ------------------------------------------------------------------------------
# Coverage runs here from RTL freeze on.
ci-bench-tile:
	$(SIGNOFF) run signoff/vxu_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/bench_tile

ci-bench-top:
	$(SIGNOFF) run signoff/vxu.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/bench_top

# ------------------------------------------------------------------------------
# Tile through placement
# ------------------------------------------------------------------------------
ci-place: place-tile
	scripts/place_checks.sh $(TILE)/place/vxu_tile_3_place.def $(TILE_SDC) $(CI_DIR)/place_checks.log

# The same checks must reject a clock-only SDC and one naming a missing port
ci-place-bad: ci-place
	! scripts/place_checks.sh $(TILE)/place/vxu_tile_3_place.def tests/cases/place_checks/clock_only.sdc $(CI_DIR)/place_checks_clock_only.log
	! scripts/place_checks.sh $(TILE)/place/vxu_tile_3_place.def tests/cases/place_checks/unmatched.sdc $(CI_DIR)/place_checks_unmatched.log

# ------------------------------------------------------------------------------
# Placed tile netlist against the RTL
# ------------------------------------------------------------------------------
ci-equivalence: ci-place
	tools/placed_netlist.sh $(TILE_RESULTS)/3_place.odb $(CI_DIR)/placed/vxu_tile.v
	tools/equivalence.sh vxu_tile $(CI_DIR)/placed/vxu_tile.v $(CI_DIR)/equivalence_tile

# ------------------------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------------------------
ci-early-tile: ci-place
	$(SIGNOFF) run signoff/vxu_tile.toml --early $(TILE)/place/vxu_tile_3_place.def -j $(CI_CORES) --out $(CI_DIR)/early_tile

# The tile's views come only from its routed layout, so the top is
# synthesized here with the tile as a black box.
ci-early-top:
	$(call synthesize,vxu,$(CI_DIR)/synth_top)
	$(SIGNOFF) run signoff/vxu.toml --early $(CI_DIR)/synth_top/synth.v -j $(CI_CORES) --out $(CI_DIR)/early_top

# ------------------------------------------------------------------------------
# Global route gate
# ------------------------------------------------------------------------------
# The gate ahead of detailed routing must stop on the route of run 011
.PHONY: ci-grt-gate-bad
ci-grt-gate-bad:
	! $(call no_overflow_log,tests/cases/grt_gate/overflow_left.txt)

# ------------------------------------------------------------------------------
# Streams after power-up
# ------------------------------------------------------------------------------
# Every departing half from the power-up bound of the Interface Specification
# (section 3.1) on, from random register states, with and without a core
# reset, at both ALU counts. The bench must fail without the tiles' busy term
# in the gate enable, and with busy blind to the lanes (sign-off's surviving
# mutant 93, which its own bench cannot reach from reset).
POWERUP_BOUNDS := --bound2 19 --bound1 14
POWERUP_BAD    := $(CI_DIR)/powerup_bad

ci-powerup:
	tools/powerup.sh $(POWERUP_BOUNDS) --out $(CI_DIR)/powerup

ci-powerup-bad:
	mkdir -p $(POWERUP_BAD)
	cp rtl/vxu_dispatch.sv $(POWERUP_BAD)/vxu_dispatch.sv
	patch -s $(POWERUP_BAD)/vxu_dispatch.sv tests/cases/powerup/gate_without_busy.patch
	! tools/powerup.sh $(POWERUP_BOUNDS) --out $(POWERUP_BAD)/gate_runs \
	  --replace rtl/vxu_dispatch.sv=$(POWERUP_BAD)/vxu_dispatch.sv
	cp rtl/vxu_tile.sv $(POWERUP_BAD)/vxu_tile.sv
	patch -s $(POWERUP_BAD)/vxu_tile.sv tests/cases/powerup/busy_without_lanes.patch
	! tools/powerup.sh $(POWERUP_BOUNDS) --out $(POWERUP_BAD)/busy_runs \
	  --replace rtl/vxu_tile.sv=$(POWERUP_BAD)/vxu_tile.sv
