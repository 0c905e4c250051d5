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
# hold is repaired at the fast corner too; an empty name leaves the slow corner alone
CLUSTER_CORE_LIB_FAST ?= $(firstword $(wildcard $(CLUSTER_ABSTRACT)/mce_core_FF.lib) $(CLUSTER_ABSTRACT)/mce_core_fast.lib)

CLUSTER_PLACE_DENSITY ?= 0.6
CLUSTER_PLACE_EFFORT ?= high

CLUSTER_COMMON := $(CLUSTER_FLOW)/common.tcl $(CLUSTER_FLOW)/scan.tcl flow/scan_order.tcl flow/hold_buffers.tcl tools/tools.mk
CLUSTER_REPORTS := $(CLUSTER_FLOW)/clock_report.tcl $(CLUSTER_FLOW)/bus_report.tcl

CLUSTER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_ABSTRACT=$(CLUSTER_ABSTRACT) CLUSTER_CORE_LIB=$(CLUSTER_CORE_LIB) \
  CLUSTER_CORE_LIB_FAST=$(CLUSTER_CORE_LIB_FAST) \
  CLUSTER_OUT=$(CLUSTER) CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC_FUNC) \
  CLUSTER_FLOORPLAN_TCL=$(CLUSTER)/floorplan.tcl CLUSTER_PINS_TCL=$(CLUSTER)/pins.tcl \
  CLUSTER_PLACE_DENSITY=$(CLUSTER_PLACE_DENSITY) CLUSTER_PLACE_EFFORT=$(CLUSTER_PLACE_EFFORT)

.PHONY: cluster_all cluster_floorplan cluster_place cluster_cts cluster_global_route cluster_route cluster_eco cluster_final cluster_views \
  cluster_gds cluster_pictures cluster_early cluster_clean cluster_force

# the core's routed stream, merged into the cluster's
CLUSTER_CORE_GDS ?= $(BUILD)/mce_core/final.gds
KLAYOUT ?= klayout

all: cluster_all cluster_views
cluster_all: cluster_final cluster_gds cluster_pictures
cluster_floorplan: $(CLUSTER)/1_floorplan.odb
cluster_place: $(CLUSTER)/2_place.odb
cluster_cts: $(CLUSTER)/3_cts.odb
cluster_global_route: $(CLUSTER)/4_global_route.odb
cluster_route: $(CLUSTER)/5_detail_route.odb
cluster_eco: $(CLUSTER)/5_eco.odb
cluster_final: $(CLUSTER)/6_final.odb $(CLUSTER)/reports/6_final_bus_layers.txt
cluster_gds: $(CLUSTER)/final.gds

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

$(CLUSTER)/.1_floorplan.hash: cluster_force $(CLUSTER_CORE_LIB) $(CLUSTER_CORE_LIB_FAST) | $(CLUSTER)/floorplan.tcl
	$(call cluster_hash,$(CLUSTER)/.plan.hash $(CLUSTER_CORE_LIB) $(CLUSTER_CORE_LIB_FAST) $(CLUSTER_SDC_FUNC) $(CLUSTER_COMMON) \
	  $(CLUSTER_FLOW)/1_floorplan.tcl $(CLUSTER_FLOW)/pdn.tcl,$(PLATFORM_DIR) $(THREADS))

$(CLUSTER)/1_floorplan.odb: $(CLUSTER)/.1_floorplan.hash
	$(call cluster_run,1_floorplan)

$(CLUSTER)/.2_place.hash: cluster_force | $(CLUSTER)/1_floorplan.odb
	$(call cluster_hash,$(CLUSTER)/.1_floorplan.hash $(CLUSTER_COMMON) $(CLUSTER_FLOW)/2_place.tcl,$(CLUSTER_PLACE_DENSITY) $(CLUSTER_PLACE_EFFORT))

$(CLUSTER)/2_place.odb: $(CLUSTER)/.2_place.hash
	$(call cluster_run,2_place)

# $(call cluster_stage,STAGE,PREVIOUS)
define cluster_stage
$(CLUSTER)/.$(1).hash: cluster_force | $(CLUSTER)/$(2).odb
	$$(call cluster_hash,$(CLUSTER)/.$(2).hash $(CLUSTER_COMMON) $(CLUSTER_REPORTS) $(CLUSTER_FLOW)/$(1).tcl,$(THREADS))

$(CLUSTER)/$(1).odb: $(CLUSTER)/.$(1).hash
	$$(call cluster_run,$(1))
endef

$(eval $(call cluster_stage,3_cts,2_place))
$(eval $(call cluster_stage,4_global_route,3_cts))
$(eval $(call cluster_stage,5_detail_route,4_global_route))
$(eval $(call cluster_stage,5_eco,5_detail_route))
$(eval $(call cluster_stage,6_final,5_eco))

$(CLUSTER)/final.def $(CLUSTER)/final.v $(CLUSTER)/final.odb: $(CLUSTER)/6_final.odb
	@test -f $@

# wire of each spine bus by layer, from the routed DEF
$(CLUSTER)/reports/6_final_bus_layers.txt: $(CLUSTER)/6_final.odb $(CLUSTER_FLOW)/bus_layers.py
	$(PYTHON) $(CLUSTER_FLOW)/bus_layers.py --def $(CLUSTER)/final.def --out $@

# the stream, merged with the core's by the open tool
$(CLUSTER)/.gds.hash: cluster_force $(CLUSTER_CORE_GDS) | $(CLUSTER)/6_final.odb
	$(call cluster_hash,$(CLUSTER)/.6_final.hash $(CLUSTER_CORE_GDS) $(CLUSTER_CORE_LEF) $(CLUSTER_FLOW)/stream.py,$(PLATFORM_DIR))

$(CLUSTER)/final.gds: $(CLUSTER)/.gds.hash
	$(KLAYOUT) -zz -rd def_file=$(CLUSTER)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd core_gds=$(CLUSTER_CORE_GDS) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_CORE_LEF)" -r $(CLUSTER_FLOW)/stream.py > $(CLUSTER)/logs/stream.log 2>&1 \
	  || { tail -20 $(CLUSTER)/logs/stream.log; exit 1; }

# views of the routed cluster for the chip, one session a corner, from an SDC without drivers
CLUSTER_VIEWS := $(CLUSTER)/abstract/mce_cluster.lef $(foreach c,slow fast typical,$(CLUSTER)/abstract/mce_cluster_$(c).lib)
cluster_views: $(CLUSTER_VIEWS)

$(CLUSTER)/abstract/views.sdc: $(CLUSTER_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(CLUSTER)/.views.hash: cluster_force | $(CLUSTER)/6_final.odb $(CLUSTER)/abstract/views.sdc
	$(call cluster_hash,$(CLUSTER)/.6_final.hash $(CLUSTER)/abstract/views.sdc $(CLUSTER_COMMON) $(CLUSTER_FLOW)/views.tcl \
	  $(CLUSTER_CORE_LEF) $(foreach c,slow fast typical,$(CLUSTER_ABSTRACT)/mce_core_$(c).lib),$(PLATFORM_DIR))

$(CLUSTER)/abstract/mce_cluster.lef: $(CLUSTER)/.views.hash
	CLUSTER_VIEW=lef CLUSTER_VIEW_SDC=$(CLUSTER)/abstract/views.sdc $(CLUSTER_ENV) $(ROUTER_RUN) $(CLUSTER_FLOW)/views.tcl \
	  > $(CLUSTER)/logs/views_lef.log 2>&1 || { tail -20 $(CLUSTER)/logs/views_lef.log; exit 1; }

$(CLUSTER)/abstract/mce_cluster_%.lib: $(CLUSTER)/.views.hash
	CLUSTER_VIEW=$* CLUSTER_VIEW_SDC=$(CLUSTER)/abstract/views.sdc $(CLUSTER_ENV) $(ROUTER_RUN) $(CLUSTER_FLOW)/views.tcl \
	  > $(CLUSTER)/logs/views_$*.log 2>&1 || { tail -20 $(CLUSTER)/logs/views_$*.log; exit 1; }

# pictures, drawn from the DEF by the open tool
cluster_pictures: $(CLUSTER)/pictures/floorplan.png $(CLUSTER)/pictures/place.png $(CLUSTER)/pictures/route.png

$(CLUSTER)/pictures/route.png: $(CLUSTER)/6_final.odb $(CLUSTER_FLOW)/picture.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_ABSTRACT=$(CLUSTER_ABSTRACT) CLUSTER_PICTURE_DEF=$(CLUSTER)/final.def \
	  CLUSTER_PICTURE=$(abspath $@) $(VIEWER_RUN) $(CLUSTER_FLOW)/picture.tcl > $(CLUSTER)/logs/picture_route.log 2>&1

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
	rm -rf $(CLUSTER)/[1-6]_* $(CLUSTER)/final.* $(CLUSTER)/.plan.hash $(CLUSTER)/.[1-6]_* $(CLUSTER)/.gds.hash \
	  $(CLUSTER)/floorplan.* $(CLUSTER)/pins.tcl $(CLUSTER)/logs $(CLUSTER)/reports $(CLUSTER)/pictures

cluster_force:

# the bumps of the routed cluster's mesh, as sign-off's feed points for the static drop
.PHONY: bump-sources
bump-sources: $(CLUSTER)/6_final.odb scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $(CLUSTER)/final.def --out signoff/mce_cluster.power.toml
