# ==============================================================================
# views.mk : hand-off views of the tile and the block top
# ==============================================================================

VIEWS_MK := $(lastword $(MAKEFILE_LIST))

ifndef layout
include tools/flow.mk
endif

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON      ?= python3

VIEWS      := build/views
VIEWS_WORK := build/views_work

# The views follow the signed-off layouts, which these targets rebuild only
# when their own inputs change.
VIEWS_DEPS ?= abstract-tile eco-top

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
VIEWS_TILE_ECO     := build/vxu_tile/eco
VIEWS_TOP_ECO      := build/vxu/eco
VIEWS_TILE_RESULTS := build/vxu_tile/flow/results/asap7/vxu_tile/eco
VIEWS_TOP_RESULTS  := build/vxu/flow/results/asap7/vxu/eco
VIEWS_TILE_FLOW    := build/vxu_tile/views
VIEWS_TILE_SPEF    := build/signoff/vxu_tile/parasitics
VIEWS_TOP_SPEF     := build/signoff/vxu/parasitics

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
VIEW_FILES := \
  $(VIEWS)/gds/vxu_tile.gds $(VIEWS)/gds/vxu.gds \
  $(VIEWS)/lef/vxu_tile.lef $(VIEWS)/lef/vxu.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/vxu_tile_$(corner).lib $(VIEWS)/lib/vxu_$(corner).lib) \
  $(VIEWS)/verilog/vxu_tile.v $(VIEWS)/verilog/vxu.v $(VIEWS)/verilog/vxu_with_tile.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/vxu_tile_$(corner).spef $(VIEWS)/spef/vxu_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/vxu_tile_$(mode).sdc $(VIEWS)/sdc/vxu_$(mode).sdc)

TOP_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/vxu_$(corner).lib)
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/vxu_tile_$(corner).lib)
TOP_SDCS  := $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/vxu_$(mode).sdc)
TILE_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/vxu_tile_$(mode).sdc)
TOP_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/vxu_$(corner).spef)
TILE_SPEFS:= $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/vxu_tile_$(corner).spef)

.PHONY: views views-files

views: $(VIEWS_DEPS)
	$(MAKE) --no-print-directory -f $(VIEWS_MK) views-files

views-files: $(VIEWS)/MANIFEST.txt

# $(call views_run,LEVEL,SCRIPT,STEM) runs a script of flow/views in the
# layout tool with the flow's settings of LEVEL, logging into the scratch
# folder rather than the level's own flow.
views_run = $(call layout,$(1),build/$(1)/synth/synth.v,constraints/$(1)_func.sdc,run) \
  FLOW_VARIANT=views WORK_HOME=$(CURDIR)/$(VIEWS_WORK)/$(1) \
  RUN_SCRIPT=$(CURDIR)/flow/views/$(2) RUN_LOG_NAME_STEM=$(3)

# ------------------------------------------------------------------------------
# GDS, netlists and parasitics, as signed off
# ------------------------------------------------------------------------------
$(VIEWS)/gds/vxu_tile.gds: $(VIEWS_TILE_ECO)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(VIEWS)/gds/vxu.gds: $(VIEWS_TOP_ECO)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(VIEWS)/verilog/vxu_tile.v: $(VIEWS_TILE_RESULTS)/6_final.v
	@mkdir -p $(@D) && cp $< $@

$(VIEWS)/verilog/vxu.v: $(VIEWS_TOP_RESULTS)/6_final.v
	@mkdir -p $(@D) && cp $< $@

# The top's netlist instantiates the tile as a cell. This file adds the
# tile's module, so that the block reads as one design.
$(VIEWS)/verilog/vxu_with_tile.v: $(VIEWS)/verilog/vxu_tile.v $(VIEWS)/verilog/vxu.v
	cat $^ > $@

$(TILE_SPEFS): $(VIEWS)/spef/vxu_tile_%.spef: $(VIEWS_TILE_SPEF)/%.spef
	@mkdir -p $(@D) && cp $< $@

$(TOP_SPEFS): $(VIEWS)/spef/vxu_%.spef: $(VIEWS_TOP_SPEF)/%.spef
	@mkdir -p $(@D) && cp $< $@

# ------------------------------------------------------------------------------
# Tile abstract and timing models, from the tile's flow
# ------------------------------------------------------------------------------
$(VIEWS)/lef/vxu_tile.lef: $(VIEWS_TILE_FLOW)/vxu_tile.lef
	@mkdir -p $(@D) && cp $< $@

$(TILE_LIBS): $(VIEWS)/lib/vxu_tile_%.lib: $(VIEWS_TILE_FLOW)/vxu_tile_%.lib
	@mkdir -p $(@D) && cp $< $@

# ------------------------------------------------------------------------------
# Block abstract
# ------------------------------------------------------------------------------
# The signal pins are then cut out of the obstructions as in the tile's
# abstract, with the same script.
$(VIEWS)/lef/vxu.lef: $(VIEWS_TOP_RESULTS)/6_final.odb flow/views/abstract.tcl signoff/vxu.toml flow/vxu_tile/open_pins.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(call views_run,vxu,abstract.tcl,abstract) VIEWS_ODB=$(CURDIR)/$< \
	  VIEWS_LEF=$(CURDIR)/$(VIEWS_WORK)/vxu.lef VIEWS_POWER_CONFIG=$(CURDIR)/signoff/vxu.toml \
	  VIEWS_EDGE_WIRES=$(CURDIR)/$(VIEWS_WORK)/vxu_edge_wires.tsv
	$(PYTHON) flow/vxu_tile/open_pins.py $(VIEWS_WORK)/vxu.lef $(VIEWS_WORK)/vxu_edge_wires.tsv
	cp $(VIEWS_WORK)/vxu.lef $@

# ------------------------------------------------------------------------------
# Block timing models
# ------------------------------------------------------------------------------
# One session a corner, with that corner's cells, tile view and parasitics,
# from the functional constraints without the driving cell, which would be
# counted into every arc. The inputs of a gate that share a net are timed
# one by one, as sign-off times them (tools/timing_views.tcl).
$(VIEWS_WORK)/vxu_func_model.sdc: constraints/vxu_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_LIBS): $(VIEWS)/lib/vxu_%.lib: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TILE_FLOW)/vxu_tile_%.lib \
    $(VIEWS_TOP_SPEF)/%.spef $(VIEWS_WORK)/vxu_func_model.sdc flow/views/model.tcl tools/timing_views.tcl
	@mkdir -p $(@D)
	$(call views_run,vxu,model.tcl,model_$*) VIEWS_CORNER=$* VIEWS_ODB=$(CURDIR)/$< \
	  VIEWS_TILE_LIB=$(CURDIR)/$(word 2,$^) VIEWS_SPEF=$(CURDIR)/$(word 3,$^) \
	  VIEWS_SDC=$(CURDIR)/$(word 4,$^) VIEWS_LIB=$(CURDIR)/$@ \
	  VIEWS_TIMING_TCL=$(CURDIR)/tools/timing_views.tcl

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
$(TILE_SDCS): $(VIEWS)/sdc/vxu_tile_%.sdc: constraints/vxu_tile_%.sdc $(VIEWS_TILE_RESULTS)/6_final.odb \
    $(VIEWS_TILE_SPEF)/SS.spef flow/views/sdc.tcl
	@mkdir -p $(@D)
	$(call views_run,vxu_tile,sdc.tcl,sdc_$*) VIEWS_MODE_SDC=$(CURDIR)/$< VIEWS_ODB=$(CURDIR)/$(word 2,$^) \
	  VIEWS_SPEF=$(CURDIR)/$(word 3,$^) VIEWS_SDC=$(CURDIR)/$@

$(TOP_SDCS): $(VIEWS)/sdc/vxu_%.sdc: constraints/vxu_%.sdc $(VIEWS_TOP_RESULTS)/6_final.odb \
    $(VIEWS_TOP_SPEF)/SS.spef $(VIEWS_TILE_FLOW)/vxu_tile_SS.lib flow/views/sdc.tcl
	@mkdir -p $(@D)
	$(call views_run,vxu,sdc.tcl,sdc_$*) VIEWS_MODE_SDC=$(CURDIR)/$< VIEWS_ODB=$(CURDIR)/$(word 2,$^) \
	  VIEWS_SPEF=$(CURDIR)/$(word 3,$^) VIEWS_TILE_LIB=$(CURDIR)/$(word 4,$^) VIEWS_SDC=$(CURDIR)/$@

# ------------------------------------------------------------------------------
# List of views
# ------------------------------------------------------------------------------
$(VIEWS)/MANIFEST.txt: $(VIEW_FILES)
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit dirty"; else commit="$$commit clean"; fi; \
	{ printf '%-26s %-9s %-8s %-12s %s\n' file level view corner/mode commit; \
	  for file in $(patsubst $(VIEWS)/%,%,$(VIEW_FILES)); do \
	    name=$$(basename $$file); \
	    case $$name in vxu_with_tile*) level=both;; vxu_tile*) level=tile;; *) level=top;; esac; \
	    case $$name in *_SS.*) when=SS;; *_TT.*) when=TT;; *_FF.*) when=FF;; *_func.*) when=func;; *_shift.*) when=shift;; *) when=-;; esac; \
	    printf '%-26s %-9s %-8s %-12s %s\n' $$file $$level $$(dirname $$file) $$when "$$commit"; \
	  done; } > $@
	@cat $@

# ------------------------------------------------------------------------------
# Model against the top's own timing
# ------------------------------------------------------------------------------
MODEL_CHECK     := build/own/model_check
MODEL_CHECK_BAD := tests/cases/own/model_check

.PHONY: own-model-check own-model-check-bad

own-model-check: $(TOP_LIBS) $(TILE_LIBS) $(VIEWS)/verilog/vxu.v $(TOP_SPEFS) $(VIEWS_WORK)/vxu_func_model.sdc
	$(PYTHON) scripts/own/model_check.py run --out $(MODEL_CHECK) --parts 2

# A model with one arc moved by 20 ps must be refused. The top's timing of
# the run above is taken again where it is there.
own-model-check-bad: $(TOP_LIBS) $(TILE_LIBS) $(VIEWS)/verilog/vxu.v $(TOP_SPEFS) $(VIEWS_WORK)/vxu_func_model.sdc
	$(PYTHON) scripts/own/model_check.py shift --case $(MODEL_CHECK_BAD)/shifted_arc.txt --out $(MODEL_CHECK)/bad/lib
	! $(PYTHON) scripts/own/model_check.py run --models $(MODEL_CHECK)/bad/lib --out $(MODEL_CHECK)/bad \
	  --reports $(MODEL_CHECK) --reuse --parts 2
