# ==============================================================================
# Makefile : synthesis, layout and checks of the VXU block
# ==============================================================================

include tools/flow.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

TILE := build/vxu_tile
TOP  := build/vxu

# Layout threads of each level, whatever NUM_CORES says: a layout repeats
# exactly only at the thread count that it was built with.
LAYOUT_CORES_vxu_tile := 4
LAYOUT_CORES_vxu      := 8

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

# The ECO and the views come after the routed layout and are left out here,
# so that a change to them reruns only their own stage.
TILE_LATE := flow/vxu_tile/eco.tcl flow/vxu_tile/abstract.tcl flow/vxu_tile/open_pins.py
TILE_FLOW := $(filter-out $(TILE_LATE),$(wildcard flow/vxu_tile/*.tcl)) flow/vxu_tile/config.mk tools/flow.mk
TOP_LATE  := flow/vxu/clock_arrivals.tcl flow/vxu/eco_edge.tcl
TOP_FLOW  := $(filter-out $(TOP_LATE),$(wildcard flow/vxu/*.tcl)) flow/vxu/config.mk $(TILE_FLOW)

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
	$(call when_changed,$@,$(RTL) designs/vxu_tile.json $(TILE_SDC) constraints/vxu_tile_synth.sdc $(SYNTH_FILES),run-synth-tile,$(TILE)/synth/synth.v)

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
	$(call when_changed,$@,$(TILE)/route.sum $(TILE_FLOW),run-final-tile,$(TILE_RESULTS)/6_final.odb $(TILE)/final.def $(TILE)/final.gds)

# ------------------------------------------------------------------------------
# Tile ECO
# ------------------------------------------------------------------------------
# The ECO pads hold on the routed tile in a flow variant of its own, so the
# routed layout stays as it was. It picks its ends on sign-off's parasitics of
# that layout, which are kept beside it.
# $(call eco_spef,LEVEL) keeps sign-off's SS and FF parasitics of the routed
# LEVEL (build/LEVEL) in build/LEVEL/eco/spef, from a timing-only run.
# The routed layout may miss hold, which is what the ECO is for, so the
# run's verdict is printed and not judged here; the parasitics must be there.
define eco_spef
	signoff run signoff/$(1).toml -D layout=build/$(1) --only slack -j $(NUM_CORES) --out build/signoff/$(1)_routed \
	  || echo "routed $(1) misses sign-off's timing; the ECO follows"
	mkdir -p build/$(1)/eco/spef
	cp build/signoff/$(1)_routed/parasitics/SS.spef build/signoff/$(1)_routed/parasitics/FF.spef build/$(1)/eco/spef/
	cp build/signoff/$(1)_routed/timing/func/FF/hold.rpt build/$(1)/eco/spef/hold_FF.rpt
endef

# $(call eco,LEVEL,NETLIST,SDC,MARGIN,EXTRA) pads every end under MARGIN ps
# of hold at FF on the routed LEVEL, in the flow variant eco, and copies its
# DEF and GDS to build/LEVEL/eco. EXTRA adds variables to the flow.
define eco
	rm -rf $(call eco_results,$(1)) && mkdir -p $(call eco_results,$(1)) build/$(1)/eco
	$(call layout,$(1),$(2),$(3),run) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_DIR=$(call layout_results,$(1)) ECO_SPEF_DIR=$(CURDIR)/build/$(1)/eco/spef ECO_HOLD_MARGIN=$(4) $(5)
	$(call layout,$(1),$(2),$(3),do-gds) FLOW_VARIANT=eco
	cp $(call eco_results,$(1))/6_final.def build/$(1)/eco/final.def
	cp $(call eco_results,$(1))/6_final.gds build/$(1)/eco/final.gds
endef
eco_results = $(CURDIR)/build/$(1)/flow/results/asap7/$(1)/eco

TILE_ECO         := $(TILE)/eco
TILE_ECO_SPEF    := $(TILE_ECO)/spef
TILE_ECO_MARGIN  ?= 6

.PHONY: eco-tile run-eco-tile
eco-tile: $(TILE)/eco.sum

$(TILE)/eco.sum: FORCE $(TILE)/final.sum $(TILE)/eco_spef.sum
	$(call when_changed,$@,$(TILE)/final.sum $(TILE)/eco_spef.sum $(TILE_SDC) $(TILE_FLOW) flow/vxu_tile/eco.tcl,run-eco-tile,$(call eco_results,vxu_tile)/6_final.odb $(TILE_ECO)/final.def $(TILE_ECO)/final.gds)

# Sign-off's parasitics of the routed tile, from a timing-only sign-off run
# on that layout, kept for the ECO
.PHONY: eco-tile-spef run-eco-tile-spef
eco-tile-spef: $(TILE)/eco_spef.sum

$(TILE)/eco_spef.sum: FORCE $(TILE)/final.sum
	$(call when_changed,$@,$(TILE)/final.sum signoff/vxu_tile.toml $(wildcard constraints/vxu_tile_*.sdc),run-eco-tile-spef,$(TILE_ECO_SPEF)/SS.spef $(TILE_ECO_SPEF)/FF.spef $(TILE_ECO_SPEF)/hold_FF.rpt)

run-eco-tile-spef:
	$(call eco_spef,vxu_tile)

run-eco-tile:
	$(call eco,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_ECO_MARGIN),ECO_KEEPOUT_TCL=$(CURDIR)/flow/vxu_tile/eco_keepout.tcl)

$(TILE)/abstract.sum: FORCE $(TILE)/eco.sum
	$(call when_changed,$@,$(TILE)/eco.sum $(TILE_SDC) $(TILE_FLOW) $(TILE_LATE),run-abstract-tile,$(TILE_VIEWS)/vxu_tile.lef)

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
# delays leak into another's view. The views follow the ECO layout.
run-abstract-tile: $(TILE)/abstract.sdc
	mkdir -p $(TILE_VIEWS)
	$(foreach corner,$(TILE_CORNERS),\
	  $(call layout,vxu_tile,$(TILE_NETLIST),$(TILE_SDC),run) FLOW_VARIANT=eco \
	    RUN_SCRIPT=$(CURDIR)/flow/vxu_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	    ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(CURDIR)/$(TILE)/abstract.sdc \
	    ABSTRACT_STAGE=6_final VIEWS_DIR=$(CURDIR)/$(TILE_VIEWS) &&) true
	$(PYTHON) flow/vxu_tile/open_pins.py $(TILE_VIEWS)/vxu_tile.lef $(TILE_VIEWS)/vxu_tile_edge_wires.tsv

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
	$(call when_changed,$@,$(TOP)/route.sum $(TOP_FLOW) $(TILE_ECO)/final.gds,run-final-top,$(TOP_RESULTS)/6_final.odb $(TOP)/final.def $(TOP)/final.gds)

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
# Top ECO
# ------------------------------------------------------------------------------
# As for the tile: hold padding on the routed top, in a flow variant of its
# own, with the ends chosen on sign-off's parasitics of the routed top. Ends
# between registers, which the ECO and sign-off time alike on the same
# parasitics, are padded under 6 ps as in the tile. Ends that input ports
# drive take the margins of their clocks (ECO_INPUT_HOLD_MARGINS in
# flow/vxu/config.mk): their port budgets count from reference registers
# that differ between the ECO, sign-off and flat timing.
TOP_ECO         := $(TOP)/eco
TOP_ECO_SPEF    := $(TOP_ECO)/spef
TOP_ECO_MARGIN  ?= 6

.PHONY: eco-top eco-top-spef run-eco-top run-eco-top-spef
eco-top: $(TOP)/eco.sum
eco-top-spef: $(TOP)/eco_spef.sum

$(TOP)/eco_spef.sum: FORCE $(TOP)/final.sum
	$(call when_changed,$@,$(TOP)/final.sum signoff/vxu.toml $(wildcard constraints/vxu_*.sdc),run-eco-top-spef,$(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/FF.spef $(TOP_ECO_SPEF)/hold_FF.rpt)

run-eco-top-spef:
	$(call eco_spef,vxu)

$(TOP)/eco.sum: FORCE $(TOP)/final.sum $(TOP)/eco_spef.sum
	$(call when_changed,$@,$(TOP)/final.sum $(TOP)/eco_spef.sum $(TOP_SDC) $(TOP_FLOW) flow/vxu_tile/eco.tcl flow/vxu/eco_edge.tcl,run-eco-top,$(call eco_results,vxu)/6_final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.gds)

run-eco-top:
	$(call eco,vxu,$(TOP_NETLIST),$(TOP_SDC),$(TOP_ECO_MARGIN),ECO_REROUTE_TCL=$(CURDIR)/flow/vxu/eco_edge.tcl)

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

# Clock arrival by register group of a saved top stage, at both corners
CLOCK_STAGE ?= 6_final

.PHONY: clock-report-top
clock-report-top:
	mkdir -p $(TOP)/reports
	$(call layout,vxu,$(TOP_NETLIST),$(TOP_SDC),run) RUN_SCRIPT=$(CURDIR)/flow/vxu/clock_arrivals.tcl \
	  RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE) REPORT_STAGE=$(CLOCK_STAGE) \
	  REPORT_SDC=$(if $(filter 6_final,$(CLOCK_STAGE)),6_final.sdc,$(CLOCK_STAGE).sdc) \
	  REPORT_FILE=$(CURDIR)/$(TOP)/reports/clock_$(CLOCK_STAGE).rpt
	cat $(TOP)/reports/clock_$(CLOCK_STAGE).rpt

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
# Both levels are drawn after their ECOs, the tile by unit, since its straps
# hide its cells.
.PHONY: picture-tile picture-top

picture-tile: picture-tile-units

picture-top:
	$(call picture,vxu,$(TOP_NETLIST),$(TOP_SDC),$(TOP_ECO)/final,0.7)
	cp $(TOP_ECO)/final.png runs/vxu.png

# The placed tile coloured by lane and unit, with its colours and counts
.PHONY: picture-tile-units
picture-tile-units:
	$(PYTHON) scripts/tile_units_picture.py --def $(TILE_ECO)/final.def \
	  --netlist $(call eco_results,vxu_tile)/6_final.v --lef $(CELL_LEFS) \
	  --out runs/vxu_tile_units.png --summary runs/vxu_tile_units.txt

# ------------------------------------------------------------------------------
# Cells of the top by class and cause
# ------------------------------------------------------------------------------
# Reads every stage's database of the top and sign-off's power of the final
# one, into build/cells/cell_breakdown.rst
.PHONY: cell-breakdown cell-breakdown-tile
cell-breakdown:
	$(PYTHON) scripts/own/cell_breakdown.py --by-class --reader $(LAYPNR) -j 2 --out build/cells

# The tile's cells by class and cause, with power by class, unit and kind
cell-breakdown-tile:
	$(PYTHON) scripts/own/cell_breakdown.py --level tile --reader $(LAYPNR) -j 2 --out build/cells/vxu_tile

# ------------------------------------------------------------------------------
# Static drop maps
# ------------------------------------------------------------------------------
# Sign-off's tables, report and DEF are copied out first, because a sign-off
# run rewrites them while it runs and each map must match its report.
DROP_SIGNOFF ?= build/signoff
DROP_COPY    ?= build/drop
DROP_OUT     ?= runs

# $(call drop_map,LEVEL,CELL,LEFS) draws both supply nets of CELL
drop_map = mkdir -p $(DROP_COPY)/$(2) && \
  cp $(DROP_SIGNOFF)/$(2)/ir/VDD.voltage.csv $(DROP_SIGNOFF)/$(2)/ir/VSS.voltage.csv \
     $(DROP_SIGNOFF)/$(2)/report.json $(DROP_SIGNOFF)/$(2)/layout/final.def $(DROP_COPY)/$(2)/ && \
  $(foreach net,VDD VSS,$(PYTHON) scripts/own/drop_map.py --level $(1) --net $(net) \
    --table $(DROP_COPY)/$(2)/$(net).voltage.csv --report $(DROP_COPY)/$(2)/report.json \
    --def $(DROP_COPY)/$(2)/final.def $(if $(3),--lef $(3)) --out $(DROP_OUT)/drop_$(2)_$(net).png &&) true

.PHONY: drop-maps
drop-maps:
	$(call drop_map,tile,vxu_tile,)
	$(call drop_map,top,vxu,$(TILE_VIEWS)/vxu_tile.lef)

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

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every level from a clean checkout to GDS, ECOs included, then the sign-off
# command at each level with the release bars (nothing may be open), the
# project's own checks and the hand-off views. Steps that read nothing of
# each other run side by side: the tile's sign-off beside the top's layout,
# and the power runs of the other workloads beside the top's sign-off. The
# layouts keep their own thread counts, so they come out the same either
# way. Each step runs even when an earlier one fails; the target fails if
# any did.
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS  := build/logs

.PHONY: signoff
signoff: abstract-tile
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory eco-top > $(SIGNOFF_LOGS)/eco-top.log 2>&1 & top=$$!; \
	signoff run signoff/vxu_tile.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	wait $$top || { status=1; echo "top layout failed"; }; tail -n 20 $(SIGNOFF_LOGS)/eco-top.log; \
	$(MAKE) --no-print-directory own-power-runs > $(SIGNOFF_LOGS)/power-runs.log 2>&1 & power=$$!; \
	signoff run signoff/vxu.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	wait $$power || { status=1; echo "power runs failed"; }; grep -h "SIGNOFF" $(SIGNOFF_LOGS)/power-runs.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-functional-paths || status=1; \
	$(MAKE) --no-print-directory views-files || status=1; \
	exit $$status

include ci.mk
include scripts/own_checks.mk
include views.mk
