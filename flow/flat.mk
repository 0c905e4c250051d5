# flat timing of the cluster with each core's routed netlist and parasitics, included by the top Makefile

FLAT := $(BUILD)/flat
FLAT_CORE ?= $(BUILD)/mce_core
FLAT_CLUSTER ?= $(BUILD)/mce_cluster
FLAT_SCRIPT := flow/flat_timing.tcl
FLAT_CORNERS := slow fast typical
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(corner)_$(mode)))
FLAT_CORE_COUNT ?= 8
# loaded drivers that may lack parasitics before a session fails
FLAT_MAX_UNANNOTATED ?= 100
# most that the worst path inside a core may differ between the copies, in ps
FLAT_MAX_COPY_SPREAD ?= 1
# the router's own settings for this timing, kept with the tool's files
FLAT_HOOKS ?= tools/flat_hooks.tcl

# the routed cluster when it exists, else the placed one with wires estimated from its placement
ifneq ($(wildcard $(FLAT_CLUSTER)/final.v),)
FLAT_ESTIMATED := 0
FLAT_CLUSTER_NETLIST := $(FLAT_CLUSTER)/final.v
flat_cluster_spef = $(firstword $(wildcard $(FLAT_CLUSTER)/final_$(1).spef) $(FLAT_CLUSTER)/final.spef)
else
FLAT_ESTIMATED := 1
FLAT_CLUSTER_NETLIST := $(FLAT_CLUSTER)/2_place.v
flat_cluster_spef = $(FLAT)/cluster_estimate.spef
endif

# both levels are timed on the extraction of their whole sign-off runs when those runs read the same routed
# DEFs as the flow's, else on the flow's own extraction (FLAT_PARASITICS=flow or signoff forces one)
FLAT_SIGNOFF := $(BUILD)/signoff
flat_same = $(shell cmp -s $(FLAT_SIGNOFF)/$(1)/layout/final.def $(2) && echo same)
FLAT_PARASITICS ?= $(if $(and $(call flat_same,mce_core,$(FLAT_CORE)/final.def),$(call flat_same,mce_cluster,$(FLAT_CLUSTER)/final.def)),signoff,flow)
flat_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
ifeq ($(FLAT_PARASITICS),signoff)
flat_cluster_spef = $(FLAT_SIGNOFF)/mce_cluster/parasitics/$(call flat_tag,$(1)).spef
flat_core_spef = $(FLAT_SIGNOFF)/mce_core/parasitics/$(call flat_tag,$(1)).spef
else
flat_core_spef = $(FLAT_CORE)/final_$(1).spef
endif

FLAT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
flat_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_OUT=$(FLAT) FLAT_LEFS="$(FLAT_LEFS)" FLAT_CORE_COUNT=$(FLAT_CORE_COUNT) \
  FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) FLAT_MAX_COPY_SPREAD=$(FLAT_MAX_COPY_SPREAD) FLAT_ESTIMATED=$(FLAT_ESTIMATED) \
  ROUTER_HOOKS=$(FLAT_HOOKS)

.PHONY: flat-timing flat-force

# fails on any negative or missing figure
flat-timing: $(FLAT)/report.txt
	@cat $(FLAT)/summary.txt
	@awk '$$1 == "FIGURE" && ($$3 == "none" || $$3 + 0 < 0) { bad = 1; print "flat timing misses: " $$2 " " $$3 } END { exit bad }' $(FLAT)/summary.txt

$(FLAT)/report.txt: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).txt) $(FLAT_SCRIPT) $(FLAT_HOOKS)
	@FLAT_STEP=summary $(FLAT_ENV) $(ROUTER_RUN) $(FLAT_SCRIPT) > $(FLAT)/logs/summary.log 2>&1 \
	  || { tail -5 $(FLAT)/logs/summary.log; exit 1; }

# the inputs belong to other flows, so each session runs again on every call rather than building them
# $(call flat_session,CORNER,MODE)
define flat_session
$(FLAT)/$(1)_$(2).txt: flat-force $(if $(filter 1,$(FLAT_ESTIMATED)),$(FLAT)/cluster_estimate.spef)
	@mkdir -p $(FLAT)/logs
	@echo "flat timing $(1) $(2)"
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/mce_cluster_$(2).sdc FLAT_CORE_SDC=constraints/mce_core_$(2).sdc FLAT_LIBS="$$(call flat_libs,$(1))" \
	  FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$$(call flat_cluster_spef,$(1)) \
	  FLAT_CORE_NETLIST=$(FLAT_CORE)/final.v FLAT_CORE_SPEF=$$(call flat_core_spef,$(1)) $(FLAT_ENV) \
	  $(ROUTER_RUN) $(FLAT_SCRIPT) > $(FLAT)/logs/$(1)_$(2).log 2>&1 \
	  || { grep '^FAIL' $(FLAT)/logs/$(1)_$(2).log || tail -20 $(FLAT)/logs/$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "FAIL flat timing $(1) $(2): no results written"; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

# the placed cluster's wires, estimated once with the platform's layer values
$(FLAT)/cluster_estimate.spef: flat-force
	@mkdir -p $(FLAT)/logs
	@FLAT_STEP=estimate FLAT_PLACED_DB=$(FLAT_CLUSTER)/2_place.odb FLAT_ESTIMATE_SPEF=$@ FLAT_LIBS="$(SLOW_LIBS)" $(FLAT_ENV) \
	  $(ROUTER_RUN) $(FLAT_SCRIPT) > $(FLAT)/logs/estimate.log 2>&1 \
	  || { grep '^FAIL' $(FLAT)/logs/estimate.log || tail -20 $(FLAT)/logs/estimate.log; exit 1; }

flat-force:
