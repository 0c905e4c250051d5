# core stages after placement: clock tree, routing, final layout and the views handed to the top

# the stages are made by the Makefile's core_stage, so this file must be included after its definition
ifndef core_stage
$(warning flow/core/route.mk is included ahead of core_stage: the stages after placement are left out)
else

.PHONY: cts global-route route final gds spef

KLAYOUT ?= klayout
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
export RCX_RULES

ROUTE_COMMON := $(CORE_FLOW)/route_common.tcl
ROUTE_HOOKS ?= tools/route_hooks.tcl

$(eval $(call core_stage,3_1_cts,2_4_repair.odb,$(ROUTE_COMMON) flow/scan_order.tcl))
$(eval $(call core_stage,3_2_cts_repair,3_1_cts.odb,$(ROUTE_COMMON)))
$(eval $(call core_stage,4_1_global_route,3_2_cts_repair.odb,$(ROUTE_COMMON) flow/hold_buffers.tcl))
$(eval $(call core_stage,4_2_detail_route,4_1_global_route.odb,$(ROUTE_COMMON)))
$(eval $(call core_stage,4_3_route_repair,4_2_detail_route.odb,$(ROUTE_COMMON) $(CORE_FLOW)/extract.tcl $(ROUTE_HOOKS)))
$(eval $(call core_stage,5_1_finish,4_3_route_repair.odb,$(ROUTE_COMMON) $(CORE_FLOW)/extract.tcl $(ROUTE_HOOKS) flow/hold_buffers.tcl))

# the repair and finish on routed wires use the router's own commands, kept with the tool's files
$(CORE)/4_3_route_repair.odb $(CORE)/5_1_finish.odb: ROUTER_HOOKS := $(ROUTE_HOOKS)

cts: $(CORE)/3_2_cts_repair.odb
global-route: $(CORE)/4_1_global_route.odb
route: $(CORE)/4_3_route_repair.odb
final: $(CORE)/5_1_finish.odb

# written by the finish stage beside its database
$(CORE)/final.odb $(CORE)/final.def $(CORE)/final.v: $(CORE)/5_1_finish.odb
	@test -f $@

# the stream reads the cells' layouts and the layer map of the platform in place
$(CORE)/.gds.hash: FORCE | $(CORE)/5_1_finish.odb
	$(call hash,$(CORE)/.5_1_finish.hash $(CORE_FLOW)/stream.py,$(PLATFORM_DIR))

$(CORE)/final.gds: $(CORE)/.gds.hash
	$(KLAYOUT) -zz -rd def_file=$(CORE)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -r $(CORE_FLOW)/stream.py > $(CORE)/logs/stream.log 2>&1 \
	  || { tail -20 $(CORE)/logs/stream.log; exit 1; }

gds: $(CORE)/final.gds

# views of the routed core for the top, one session a corner, each with its own extraction
$(CORE)/.views.hash: FORCE | $(CORE)/5_1_finish.odb $(CORE)/abstract/views.sdc
	$(call hash,$(CORE)/.5_1_finish.hash $(CORE)/abstract/views.sdc $(CORE_FLOW)/views.tcl $(CORE_FLOW)/supply_pins.tcl $(CORE_FLOW)/common.tcl,$(RCX_RULES))

$(CORE)/abstract/mce_core.lef: $(CORE)/.views.hash
	VIEW_CORNER=lef VIEW_SDC=$(CORE)/abstract/views.sdc $(ROUTER_RUN) $(CORE_FLOW)/views.tcl > $(CORE)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(CORE)/logs/views_lef.log; exit 1; }

$(CORE)/abstract/mce_core_%.lib $(CORE)/final_%.spef: $(CORE)/.views.hash
	VIEW_CORNER=$* VIEW_SDC=$(CORE)/abstract/views.sdc $(ROUTER_RUN) $(CORE_FLOW)/views.tcl > $(CORE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(CORE)/logs/views_$*.log; exit 1; }

spef: $(foreach c,$(CORNERS),$(CORE)/final_$(c).spef)

# routed layout, drawn from the DEF by the open tool
pictures: $(CORE)/pictures/route.png

$(CORE)/pictures/route.png: $(CORE)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(CORE)/final.def PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(CORE)/logs/picture_route.log 2>&1

all: final gds spef

endif
