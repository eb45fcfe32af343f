# ==============================================================================
# flow.mk : synthesis and layout tool commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
LAYPNR    ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,LEVEL,OUTDIR) writes OUTDIR/synth.v and OUTDIR/synth.sdc
synthesize = tools/synth.sh $(1) $(2)

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------
# LAYOUT_CORES_LEVEL, where the project sets it, fixes the thread count of a
# level's layout runs, since results repeat exactly only at a fixed count.
# $(call layout,LEVEL,NETLIST,SDC,TARGETS) runs the flow of one level in
# build/LEVEL/flow. The -o flags keep the flow from synthesizing again: the
# netlist is copied in as the flow's own synthesis result. The flow runs one
# stage at a time even under make -j: its stage results have no rules of
# their own, and a parallel make asks for them (seen in the clean-checkout run).
layout_results = $(CURDIR)/build/$(1)/flow/results/asap7/$(1)/base
layout_logs    = $(CURDIR)/build/$(1)/flow/logs/asap7/$(1)/base

# The layout tool's hold repair keeps slack in hand at ends that already meet
# the margin; HOLD_REPAIR_ARGS turns that off for the project's hold repairs
# after the tree and on global routes. The routed hold ECO pads what is left.
LAYOUT_HOLD_ARGS := -hold_missed_only

layout = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/flow \
  SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(or $(LAYOUT_CORES_$(1)),$(NUM_CORES)) PRE_CTS_TCL=$(CURDIR)/tools/cts_args.tcl \
  HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_ARGS)" \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc \
  $(4)

# $(call no_overflow,LEVEL) stops ahead of detailed routing when any global
# route of the level overflows: the first route, by the last column of its
# totals, and each later incremental route of a repair, which reports only
# the gcell edges that it leaves over capacity (GRT-9010).
# $(call no_overflow_log,LOG) reads one log.
no_overflow_log = awk '$$1 == "Total" && NF == 9 { over = $$9; seen = 1 } \
    seen && /GRT-9010/ { over += $$3 } \
    END { if (!seen) print "global route: no congestion totals in the log"; \
          else if (over != 0) print "global route: " over " gcell edges over capacity"; \
          exit !seen || over != 0 }' $(1)
no_overflow = $(call no_overflow_log,$(call layout_logs,$(1))/5_1_grt.log) \
  || { echo "global route of $(1) overflows"; exit 1; }
