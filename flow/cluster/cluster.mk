# layout of the cluster, included by the top Makefile

CLUSTER := $(BUILD)/mce_cluster
CLUSTER_FLOW := flow/cluster
CLUSTER_NETLIST := $(CLUSTER)/synth.v
CLUSTER_SDC_FUNC := constraints/mce_cluster_func.sdc
CLUSTER_SDC_SHIFT := constraints/mce_cluster_shift.sdc

# the core's abstract; the slow view is read under either of its two names
CLUSTER_ABSTRACT ?= $(BUILD)/mce_core/abstract
CLUSTER_CORE_LEF := $(CLUSTER_ABSTRACT)/mce_core.lef
CLUSTER_CORE_LIB ?= $(firstword $(wildcard $(CLUSTER_ABSTRACT)/mce_core_SS.lib) $(CLUSTER_ABSTRACT)/mce_core_slow.lib)

CLUSTER_PLACE_DENSITY ?= 0.6
CLUSTER_PLACE_EFFORT ?= high

CLUSTER_COMMON := $(CLUSTER_FLOW)/common.tcl $(CLUSTER_FLOW)/scan.tcl tools/tools.mk

CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_ABSTRACT=$(CLUSTER_ABSTRACT) CLUSTER_CORE_LIB=$(CLUSTER_CORE_LIB) \
  CLUSTER_OUT=$(CLUSTER) CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC_FUNC) \
  CLUSTER_FLOORPLAN_TCL=$(CLUSTER)/floorplan.tcl CLUSTER_PINS_TCL=$(CLUSTER)/pins.tcl \
  CLUSTER_PLACE_DENSITY=$(CLUSTER_PLACE_DENSITY) CLUSTER_PLACE_EFFORT=$(CLUSTER_PLACE_EFFORT)

.PHONY: cluster_all cluster_floorplan cluster_place cluster_pictures cluster_early cluster_clean cluster_force

all: cluster_all
cluster_all: cluster_place cluster_pictures
cluster_floorplan: $(CLUSTER)/1_floorplan.odb
cluster_place: $(CLUSTER)/2_place.odb

# a stage reruns when the content of its inputs changes; the hash file is rewritten only then
define cluster_hash
	@mkdir -p $(@D)
	@cat $(1) > /dev/null
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call cluster_run,STAGE)
define cluster_run
	@mkdir -p $(CLUSTER)/logs $(CLUSTER)/reports
	@echo "cluster $(1)"
	@start=$$(date +%s); \
	$(CLUSTER_ENV) $(ROUTER_RUN) $(CLUSTER_FLOW)/$(1).tcl > $(CLUSTER)/logs/$(1).log 2>&1 || { tail -30 $(CLUSTER)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CLUSTER)/logs/times.txt
endef

# floorplan and pins, derived from the core's size and the netlist's ports
$(CLUSTER)/.plan.hash: cluster_force $(CLUSTER_NETLIST) $(CLUSTER_CORE_LEF)
	$(call cluster_hash,$(CLUSTER_NETLIST) $(CLUSTER_CORE_LEF) $(CLUSTER_FLOW)/floorplan.py)

$(CLUSTER)/floorplan.tcl: $(CLUSTER)/.plan.hash
	$(PYTHON) $(CLUSTER_FLOW)/floorplan.py --lef $(CLUSTER_CORE_LEF) --netlist $(CLUSTER_NETLIST) \
	  --out $@ --pins $(CLUSTER)/pins.tcl --summary $(CLUSTER)/floorplan.txt

$(CLUSTER)/.1_floorplan.hash: cluster_force $(CLUSTER_CORE_LIB) | $(CLUSTER)/floorplan.tcl
	$(call cluster_hash,$(CLUSTER)/.plan.hash $(CLUSTER_CORE_LIB) $(CLUSTER_SDC_FUNC) $(CLUSTER_COMMON) \
	  $(CLUSTER_FLOW)/1_floorplan.tcl $(CLUSTER_FLOW)/pdn.tcl,$(PLATFORM_DIR) $(THREADS))

$(CLUSTER)/1_floorplan.odb: $(CLUSTER)/.1_floorplan.hash
	$(call cluster_run,1_floorplan)

$(CLUSTER)/.2_place.hash: cluster_force | $(CLUSTER)/1_floorplan.odb
	$(call cluster_hash,$(CLUSTER)/.1_floorplan.hash $(CLUSTER_COMMON) $(CLUSTER_FLOW)/2_place.tcl,$(CLUSTER_PLACE_DENSITY) $(CLUSTER_PLACE_EFFORT))

$(CLUSTER)/2_place.odb: $(CLUSTER)/.2_place.hash
	$(call cluster_run,2_place)

# pictures, drawn from the DEF by the open tool
cluster_pictures: $(CLUSTER)/pictures/floorplan.png $(CLUSTER)/pictures/place.png

$(CLUSTER)/pictures/floorplan.png: $(CLUSTER)/1_floorplan.odb $(CLUSTER_FLOW)/picture.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_ABSTRACT=$(CLUSTER_ABSTRACT) CLUSTER_PICTURE_DEF=$(CLUSTER)/1_floorplan.def \
	  CLUSTER_PICTURE=$(abspath $@) $(VIEWER_RUN) $(CLUSTER_FLOW)/picture.tcl > $(CLUSTER)/logs/picture_floorplan.log 2>&1

$(CLUSTER)/pictures/place.png: $(CLUSTER)/2_place.odb $(CLUSTER_FLOW)/picture.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_ABSTRACT=$(CLUSTER_ABSTRACT) CLUSTER_PICTURE_DEF=$(CLUSTER)/2_place.def \
	  CLUSTER_PICTURE=$(abspath $@) $(VIEWER_RUN) $(CLUSTER_FLOW)/picture.tcl > $(CLUSTER)/logs/picture_place.log 2>&1

# sign-off's early checks on the placed cluster
cluster_early: $(CLUSTER)/2_place.odb
	$(SIGNOFF_EARLY) signoff/mce_cluster.toml --early $(CLUSTER)/2_place.def

cluster_clean:
	rm -rf $(CLUSTER)/1_* $(CLUSTER)/2_* $(CLUSTER)/.plan.hash $(CLUSTER)/.1_* $(CLUSTER)/.2_* \
	  $(CLUSTER)/floorplan.* $(CLUSTER)/pins.tcl $(CLUSTER)/logs $(CLUSTER)/reports $(CLUSTER)/pictures

cluster_force:
