# ==============================================================================
# Makefile : synthesis, layout and checks of the VXU block
# ==============================================================================

include tools/flow.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

TILE := build/vxu_tile
TOP  := build/vxu

TILE_NETLIST ?= $(TILE)/synth/synth.v
TILE_SDC     ?= constraints/vxu_tile_func.sdc
TOP_NETLIST  ?= $(TOP)/synth/synth.v
TOP_SDC      ?= constraints/vxu_func.sdc

OPENROAD     ?= openroad
PYTHON       ?= python3
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

RTL         := $(wildcard rtl/*.sv)
SYNTH_FILES := tools/synth.sh tools/synth.tcl

# Placement is reported as first placed, then after the flow's timing repair
PLACE_STAGES := 3_place 3_6_place_repair_timing

TILE_FLOW := $(wildcard flow/vxu_tile/*.tcl) flow/vxu_tile/config.mk tools/flow.mk
TOP_FLOW  := $(wildcard flow/vxu/*.tcl) flow/vxu/config.mk $(TILE_FLOW)

.PHONY: all ci FORCE
.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile abstract-tile
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top
.PHONY: check-floorplan check-floorplan-bad

all: place-top

ci: check-floorplan-bad

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------
# A stage runs again only when the checksum of its inputs and upstream stamps
# differs from the one in its stamp, or when an output is missing.
# $(1) stamp, $(2) inputs, $(3) recipe target, $(4) outputs
define when_changed
@mkdir -p $(dir $(1)); \
sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
missing=0; for output in $(4); do [ -e "$$output" ] || missing=1; done; \
if [ "$$sum" = "$$(cat $(1) 2>/dev/null)" ] && [ $$missing = 0 ]; then \
  echo "$(3): inputs unchanged"; \
else \
  rm -f $(1) && $(MAKE) --no-print-directory $(3) && echo "$$sum" > $(1); \
fi
endef

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
TILE_RESULTS := $(call layout_results,vxu_tile)
TILE_VIEWS   := $(TILE)/views
TILE_CORNERS := SS TT FF

synth-tile: $(TILE)/synth.sum
floorplan-tile: $(TILE)/floorplan.sum
place-tile: $(TILE)/place.sum
cts-tile: $(TILE)/cts.sum
grt-tile: $(TILE)/grt.sum
route-tile: $(TILE)/route.sum
final-tile: $(TILE)/final.sum
abstract-tile: $(TILE)/abstract.sum

$(TILE)/synth.sum: FORCE
	$(call when_changed,$@,$(RTL) designs/vxu_tile.json $(TILE_SDC) $(SYNTH_FILES),run-synth-tile,$(TILE)/synth/synth.v)

$(TILE)/floorplan.sum: FORCE $(if $(filter $(TILE)/synth/synth.v,$(TILE_NETLIST)),$(TILE)/synth.sum)
	$(call when_changed,$@,$(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW),run-floorplan-tile,$(TILE_RESULTS)/2_floorplan.odb)

$(TILE)/place.sum: FORCE $(TILE)/floorplan.sum
	$(call when_changed,$@,$(TILE)/floorplan.sum $(TILE_FLOW) scripts/check_floorplan.py,run-place-tile,$(TILE)/place/vxu_tile_3_place.def)

$(TILE)/cts.sum: FORCE $(TILE)/place.sum
	$(call when_changed,$@,$(TILE)/place.sum $(TILE_SDC) $(TILE_FLOW) tools/cts_args.tcl,run-cts-tile,$(TILE_RESULTS)/4_cts.odb)

$(TILE)/grt.sum: FORCE $(TILE)/cts.sum
	$(call when_changed,$@,$(TILE)/cts.sum $(TILE_FLOW),run-grt-tile,$(TILE_RESULTS)/5_1_grt.odb)

$(TILE)/route.sum: FORCE $(TILE)/grt.sum
	$(call when_changed,$@,$(TILE)/grt.sum $(TILE_FLOW),run-route-tile,$(TILE_RESULTS)/5_route.odb)

$(TILE)/final.sum: FORCE $(TILE)/route.sum
	$(call when_changed,$@,$(TILE)/route.sum $(TILE_FLOW),run-final-tile,$(TILE)/final.def $(TILE)/final.gds)

# Hold ends that sign-off of the routed tile found short
TILE_ECO_HOLD_PINS := g_lane[0].u_lane.east_word_q[11]$$_DFF_P_/D

.PHONY: eco-tile
eco-tile:
	mkdir -p $(TILE)/eco
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),run) RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_DEF=$(CURDIR)/$(TILE)/eco/final.def \
	  ECO_HOLD_PINS='$(TILE_ECO_HOLD_PINS)'

$(TILE)/abstract.sum: FORCE $(TILE)/final.sum
	$(call when_changed,$@,$(TILE)/final.sum $(TILE_SDC) $(TILE_FLOW),run-abstract-tile,$(TILE_VIEWS)/vxu_tile.lef)

.PHONY: run-synth-tile run-floorplan-tile run-place-tile run-abstract-tile
.PHONY: run-cts-tile run-grt-tile run-route-tile run-final-tile

run-synth-tile:
	$(call synthesize,vxu_tile,$(TILE)/synth)

run-floorplan-tile:
	rm -rf $(TILE_RESULTS) && mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),floorplan)

run-place-tile:
	rm -f $(TILE_RESULTS)/3_*
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),place place_repair_timing)
	$(foreach stage,$(PLACE_STAGES),\
	  $(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),run) RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/report_place.tcl \
	    RUN_LOG_NAME_STEM=report_$(stage) PLACE_STAGE=$(stage) PLACE_REPORTS=$(CURDIR)/$(TILE)/place &&) true
	$(call picture,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE)/place/vxu_tile_3_place,0.05)
	$(MAKE) --no-print-directory check-floorplan-tile
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_RESULTS)/3_place.odb

run-cts-tile:
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),do-cts)
	$(call report_stage,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),4_cts,placement)

run-grt-tile:
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),do-grt)
	$(call report_stage,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),5_1_grt,global_routing)
	$(call no_overflow,vxu_tile)

run-route-tile:
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route* $(TILE_RESULTS)/6_*
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

run-final-tile:
	rm -f $(TILE_RESULTS)/6_*
	$(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),do-finish do-gds)
	cp $(TILE_RESULTS)/6_final.def $(TILE)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/final.gds
	$(call report_stage,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),6_final,extracted)

# Each corner's view is written by a run of its own, so that no corner's
# delays leak into another's view.
run-abstract-tile: $(TILE)/abstract.sdc
	mkdir -p $(TILE_VIEWS)
	$(foreach corner,$(TILE_CORNERS),\
	  $(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),run) \
	    RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	    ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(CURDIR)/$(TILE)/abstract.sdc \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(CURDIR)/$(TILE_VIEWS) &&) true
	$(PYTHON) flow/vxu_tile/open_pins.py $(TILE_VIEWS)/vxu_tile.lef

# The views are timed without the driving cell, which would otherwise be
# counted into every arc from an input.
$(TILE)/abstract.sdc: $(TILE_SDC)
	grep -v '^set_driving_cell' $< > $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
TOP_RESULTS := $(call layout_results,vxu)

synth-top: $(TOP)/synth.sum
floorplan-top: $(TOP)/floorplan.sum
place-top: $(TOP)/place.sum
cts-top: $(TOP)/cts.sum
grt-top: $(TOP)/grt.sum
route-top: $(TOP)/route.sum
final-top: $(TOP)/final.sum

$(TOP)/synth.sum: FORCE $(TILE)/abstract.sum
	$(call when_changed,$@,$(RTL) design.json $(TOP_SDC) $(SYNTH_FILES) $(TILE)/abstract.sum,run-synth-top,$(TOP)/synth/synth.v)

$(TOP)/floorplan.sum: FORCE $(TILE)/abstract.sum $(if $(filter $(TOP)/synth/synth.v,$(TOP_NETLIST)),$(TOP)/synth.sum)
	$(call when_changed,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW) $(TILE)/abstract.sum,run-floorplan-top,$(TOP_RESULTS)/2_floorplan.odb)

$(TOP)/place.sum: FORCE $(TOP)/floorplan.sum
	$(call when_changed,$@,$(TOP)/floorplan.sum $(TOP_FLOW) scripts/check_floorplan.py,run-place-top,$(TOP)/place/vxu_3_place.def)

$(TOP)/cts.sum: FORCE $(TOP)/place.sum
	$(call when_changed,$@,$(TOP)/place.sum $(TOP_SDC) $(TOP_FLOW) tools/cts_args.tcl,run-cts-top,$(TOP_RESULTS)/4_cts.odb)

$(TOP)/grt.sum: FORCE $(TOP)/cts.sum
	$(call when_changed,$@,$(TOP)/cts.sum $(TOP_FLOW),run-grt-top,$(TOP_RESULTS)/5_1_grt.odb)

$(TOP)/route.sum: FORCE $(TOP)/grt.sum
	$(call when_changed,$@,$(TOP)/grt.sum $(TOP_FLOW),run-route-top,$(TOP_RESULTS)/5_route.odb)

$(TOP)/final.sum: FORCE $(TOP)/route.sum
	$(call when_changed,$@,$(TOP)/route.sum $(TOP_FLOW) $(TILE)/final.gds,run-final-top,$(TOP)/final.def $(TOP)/final.gds)

.PHONY: run-synth-top run-floorplan-top run-place-top
.PHONY: run-cts-top run-grt-top run-route-top run-final-top

run-synth-top:
	$(call synthesize,vxu,$(TOP)/synth)

run-floorplan-top:
	rm -rf $(TOP_RESULTS) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),floorplan)

run-place-top:
	rm -f $(TOP_RESULTS)/3_*
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),place place_repair_timing)
	$(foreach stage,$(PLACE_STAGES),\
	  $(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),run) RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/report_place.tcl \
	    RUN_LOG_NAME_STEM=report_$(stage) PLACE_STAGE=$(stage) PLACE_REPORTS=$(CURDIR)/$(TOP)/place &&) true
	$(call picture,vxu,$(TOP_NETLIST),$(TOP_SDC),$(TOP)/place/vxu_3_place,0.2)
	$(MAKE) --no-print-directory check-floorplan-top
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

run-cts-top:
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),do-cts)
	$(call report_stage,vxu,$(TOP_NETLIST),$(TOP_SDC),4_cts,placement)

run-grt-top:
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),do-grt)
	$(call report_stage,vxu,$(TOP_NETLIST),$(TOP_SDC),5_1_grt,global_routing)
	$(call no_overflow,vxu)

run-route-top:
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

run-final-top:
	rm -f $(TOP_RESULTS)/6_*
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),do-finish do-gds)
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	$(call report_stage,vxu,$(TOP_NETLIST),$(TOP_SDC),6_final,extracted)

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------
# $(call report_stage,LEVEL,NETLIST,SDC,STAGE,PARASITICS) times a saved stage
# at both corners into build/LEVEL/reports/STAGE.rpt and .log.
report_stage = mkdir -p $(CURDIR)/build/$(1)/reports && \
  $(call layout,$(1),$(2),$(3),run) RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/report_stage.tcl \
    RUN_LOG_NAME_STEM=report_$(4) REPORT_STAGE=$(4) \
    REPORT_SDC=$(if $(filter 6_final,$(4)),6_final.sdc,$(4).sdc) REPORT_PARASITICS=$(5) \
    REPORT_FILE=$(CURDIR)/build/$(1)/reports/$(4).rpt && \
  cp $(call layout_logs,$(1))/report_$(4).log $(CURDIR)/build/$(1)/reports/$(4).log

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# $(call picture,LEVEL,NETLIST,SDC,STEM,MICRONS_PER_PIXEL) draws STEM.def into
# STEM.png. The picture needs the open GUI, so it reads DEF, not the database.
picture = QT_QPA_PLATFORM=offscreen $(call layout,$(1),$(2),$(3),run) \
  OPENROAD_EXE=$(shell command -v $(OPENROAD)) RUN_LOG_NAME_STEM=image \
  RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/image.tcl PLACE_DEF=$(CURDIR)/$(4).def \
  PLACE_IMAGE=$(CURDIR)/$(4).png IMAGE_RESOLUTION=$(5)

# Routed layouts, drawn into runs/ at a size that keeps each picture small.
# Each draws the level's last final.def, so run final-tile or final-top first.
.PHONY: picture-tile picture-top

picture-tile:
	$(call picture,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE)/final,0.25)
	cp $(TILE)/final.png runs/vxu_tile.png

picture-top:
	$(call picture,vxu,$(TOP_NETLIST),$(TOP_SDC),$(TOP)/final,0.6)
	cp $(TOP)/final.png runs/vxu.png

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------
.PHONY: check-floorplan-tile check-floorplan-top

check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE)/place/vxu_tile_3_place.def \
	  --config flow/vxu_tile/config.mk $(addprefix --lef ,$(CELL_LEFS)) \
	  | tee $(TILE)/place/check_floorplan.txt

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP)/place/vxu_3_place.def \
	  --config flow/vxu/config.mk $(addprefix --lef ,$(CELL_LEFS) $(TILE_VIEWS)/vxu_tile.lef) \
	  | tee $(TOP)/place/check_floorplan.txt

# The bad floorplan must be refused, and for each of the faults it holds.
check-floorplan-bad:
	@mkdir -p build; $(PYTHON) scripts/check_floorplan.py --level top --def tests/cases/floorplan_bad/vxu.def \
	  --config tests/cases/floorplan_bad/config.mk --lef tests/cases/floorplan_bad/cells.lef \
	  > build/check_floorplan_bad.txt; status=$$?; cat build/check_floorplan_bad.txt; \
	if [ $$status = 0 ]; then echo "check_floorplan accepted a bad floorplan"; exit 1; fi; \
	for fault in $$(cat tests/cases/floorplan_bad/faults.txt); do \
	  grep -q "FAIL $$fault" build/check_floorplan_bad.txt \
	    || { echo "check_floorplan missed $$fault"; exit 1; }; \
	done; echo "check_floorplan refused the bad floorplan"

FORCE:

include ci.mk
include scripts/own_checks.mk
