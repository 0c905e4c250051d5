FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE synth synth-core synth-cluster floorplan place abstract pictures ir early early-core check-floorplan check-floorplan-bad \
  check-floorplan-cluster check-floorplan-cluster-bad clean-core

CORE := $(BUILD)/mce_core
CORE_FLOW := flow/core

# the whole RTL, package first
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/mce_pkg.sv $(filter-out $(RTL_DIR)/mce_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SDC_CORE_FUNC := constraints/mce_core_func.sdc

# a stage reruns only when the content of its inputs changes: each keeps a hash of them, rewritten only on a change
define hash
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the floorplan targets are judged by own-checks and in CI, so that a listed miss does not stop the build
all: synth place abstract pictures

-include flow/cluster/cluster.mk
-include flow/flat.mk
include tests/checks.mk

# synthesis of the core

synth: synth-core synth-cluster
synth-core: $(CORE)/synth.v

$(CORE)/.synth.hash: FORCE
	$(call hash,$(RTL_FILES) $(SDC_CORE_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(CORE)/synth.v: $(CORE)/.synth.hash
	@mkdir -p $(CORE)/logs
	cp $(SDC_CORE_FUNC) $(CORE)/synth.sdc
	SYNTH_TOP=mce_core SYNTH_OUT=$@ SYNTH_INCLUDE=$(RTL_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_CORE_FUNC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
	SYNTH_TIE_HIGH=$(TIE_HIGH) SYNTH_TIE_LOW=$(TIE_LOW) THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(CORE)/logs/synth.log 2>&1 || { tail -20 $(CORE)/logs/synth.log; exit 1; }

# synthesis of the cluster: the whole RTL, each core a hardened block timed by its placed slow view

CLUSTER_SYNTH := $(BUILD)/mce_cluster
SDC_CLUSTER_FUNC := constraints/mce_cluster_func.sdc
CORE_VIEW_LIB := $(CORE)/abstract/mce_core_slow.lib
CORE_VIEW_LEF := $(CORE)/abstract/mce_core.lef

synth-cluster: $(CLUSTER_SYNTH)/synth.v

$(CLUSTER_SYNTH)/.synth.hash: FORCE | $(CORE_VIEW_LIB) $(CORE_VIEW_LEF)
	$(call hash,$(RTL_FILES) $(SDC_CLUSTER_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(CORE_VIEW_LIB) $(CORE_VIEW_LEF),$(RTL_FILES) $(SLOW_LIBS) $(SYNTH_DONT_USE))

$(CLUSTER_SYNTH)/synth.v: $(CLUSTER_SYNTH)/.synth.hash
	@mkdir -p $(CLUSTER_SYNTH)/logs
	cp $(SDC_CLUSTER_FUNC) $(CLUSTER_SYNTH)/synth.sdc
	SYNTH_TOP=mce_cluster SYNTH_OUT=$@ SYNTH_INCLUDE=$(RTL_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_CLUSTER_FUNC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(CORE_VIEW_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(CORE_VIEW_LEF)" SYNTH_BLACKBOX=mce_core \
	SYNTH_TIE_HIGH=$(TIE_HIGH) SYNTH_TIE_LOW=$(TIE_LOW) THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(CLUSTER_SYNTH)/logs/synth.log 2>&1 || { tail -20 $(CLUSTER_SYNTH)/logs/synth.log; exit 1; }

# layout stages of the core

export BUILD_DIR = $(CORE)
export THREADS TECH_LEF CELL_LEFS SRAM_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS RC_TCL TRACKS_TCL PNR_DONT_USE TAP_CELL PYTHON
export DESIGN = mce_core
export NETLIST = $(CORE)/synth.v
export SDC_FUNC = $(SDC_CORE_FUNC)
export ROUTER_HOOKS

CORE_COMMON := $(CORE_FLOW)/common.tcl $(CORE_FLOW)/settings.tcl $(SDC_CORE_FUNC) tools/tools.mk

# $(call core_stage,NAME,PREVIOUS,EXTRA_INPUTS)
define core_stage
$(CORE)/.$(1).hash: FORCE | $(CORE)/$(2) $(3)
	$$(call hash,$(if $(filter synth.v,$(2)),$(CORE)/synth.v,$(CORE)/.$(basename $(2)).hash) $(CORE_FLOW)/$(1).tcl $(CORE_COMMON) $(3),$(THREADS))

$(CORE)/$(1).odb: $(CORE)/.$(1).hash
	@mkdir -p $(CORE)/logs
	@echo "$(1)"
	@start=$$$$(date +%s); \
	$(ROUTER_RUN) $(CORE_FLOW)/$(1).tcl > $(CORE)/logs/$(1).log 2>&1 || { tail -30 $(CORE)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(CORE)/logs/times.txt
endef

$(eval $(call core_stage,1_0_netlist,synth.v))
$(eval $(call core_stage,1_1_floorplan,1_0_netlist.odb,$(CORE)/floorplan.tcl))
$(eval $(call core_stage,1_2_pins,1_1_floorplan.odb,$(CORE)/pins.tcl))
$(eval $(call core_stage,1_3_taps,1_2_pins.odb))
$(eval $(call core_stage,1_4_pdn,1_3_taps.odb))
$(eval $(call core_stage,1_5_scan,1_4_pdn.odb))
$(eval $(call core_stage,2_1_global_place,1_5_scan.odb))
$(eval $(call core_stage,2_2_stitch,2_1_global_place.odb,$(CORE_FLOW)/stitch.py))
$(eval $(call core_stage,2_3_detail_place,2_2_stitch.odb))
$(eval $(call core_stage,2_4_repair,2_3_detail_place.odb))

$(CORE)/floorplan.tcl $(CORE)/floorplan.json: $(CORE)/1_0_netlist.odb $(CORE_FLOW)/floorplan.py $(CORE_FLOW)/flowsettings.py $(CORE_FLOW)/settings.tcl
	$(PYTHON) $(CORE_FLOW)/floorplan.py --figures $(CORE)/1_0_figures.json --settings $(CORE_FLOW)/settings.tcl \
	  --tcl $(CORE)/floorplan.tcl --json $(CORE)/floorplan.json

$(CORE)/pins.tcl $(CORE)/pins.json: $(CORE)/floorplan.json $(CORE_FLOW)/pins.py
	$(PYTHON) $(CORE_FLOW)/pins.py --figures $(CORE)/1_0_figures.json --floorplan $(CORE)/floorplan.json \
	  --settings $(CORE_FLOW)/settings.tcl --tcl $(CORE)/pins.tcl --json $(CORE)/pins.json

floorplan: $(CORE)/1_5_scan.odb
place: $(CORE)/2_4_repair.odb

# abstract views of the routed core for the top (flow/core/route.mk), one session a corner, from an SDC without drivers
CORNERS := slow fast typical
abstract: $(CORE)/abstract/mce_core.lef $(foreach c,$(CORNERS),$(CORE)/abstract/mce_core_$(c).lib)

$(CORE)/abstract/views.sdc: $(SDC_CORE_FUNC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# pictures, drawn from the DEF by the open tool
pictures: $(CORE)/pictures/floorplan.png $(CORE)/pictures/place.png

$(CORE)/pictures/floorplan.png: $(CORE)/1_5_scan.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(CORE)/1_floorplan.def PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(CORE)/logs/picture_floorplan.log 2>&1

$(CORE)/pictures/place.png: $(CORE)/2_4_repair.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(CORE)/2_place.def PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(CORE)/logs/picture_place.log 2>&1

# static drop estimate of the placed core
ir: $(CORE)/2_4_repair.odb $(CORE_FLOW)/ir.tcl
	$(ROUTER_RUN) $(CORE_FLOW)/ir.tcl > $(CORE)/logs/ir.log 2>&1
	grep -E 'Net |Worstcase IR|Percentage' $(CORE)/logs/ir.log

# sign-off's early checks on each level's placed layout, each in its own folder
early: early-core cluster_early
early-core: $(CORE)/2_4_repair.odb
	$(SIGNOFF_EARLY) signoff/mce_core.toml --early $(CORE)/2_place.def --out $(CORE)/early

# floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(SRAM_LEFS) $(CELL_LEFS)
check-floorplan: $(CORE)/2_4_repair.odb
	$(CHECK_FLOORPLAN) --def $(CORE)/2_place.def --settings $(CORE_FLOW)/settings.tcl

# the check must fail on a layout that breaks the targets
check-floorplan-bad: $(CORE)/2_4_repair.odb
	@mkdir -p $(CORE)/bad
	$(PYTHON) tests/cases/floorplan_bad/make_bad.py $(CORE)/2_place.def $(CORE)/bad/2_place.def
	@if $(CHECK_FLOORPLAN) --def $(CORE)/bad/2_place.def --settings tests/cases/floorplan_bad/settings.tcl \
	    > $(CORE)/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the bad layout passed"; exit 1; \
	else \
	  cat $(CORE)/bad/check.log; echo "check-floorplan-bad: failure detected, as it must be"; \
	fi

# the placed cluster against its floorplan and scan targets, and a broken copy that must fail for each fault put in
CHECK_FLOORPLAN_CLUSTER = $(PYTHON) scripts/check_floorplan_cluster.py --lef $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_CORE_LEF) \
  --settings $(CORE_FLOW)/settings.tcl --floorplan $(CLUSTER)/floorplan.tcl
check-floorplan-cluster: $(CLUSTER)/2_place.odb
	$(CHECK_FLOORPLAN_CLUSTER) --def $(CLUSTER)/2_place.def

FLOORPLAN_CLUSTER_BAD := tests/cases/floorplan_cluster_bad
check-floorplan-cluster-bad: $(CLUSTER)/2_place.odb
	@mkdir -p $(CLUSTER)/bad
	$(PYTHON) $(FLOORPLAN_CLUSTER_BAD)/make_bad.py $(CLUSTER)/2_place.def $(CLUSTER)/bad/2_place.def
	@if $(CHECK_FLOORPLAN_CLUSTER) --def $(CLUSTER)/bad/2_place.def > $(CLUSTER)/bad/check.log 2>&1; then \
	  echo "check-floorplan-cluster-bad: the bad layout passed"; exit 1; \
	fi
	@while read -r fault; do \
	  grep -m 1 -E "^FAIL $$fault" $(CLUSTER)/bad/check.log || { echo "check-floorplan-cluster-bad: not caught: $$fault"; exit 1; }; \
	done < $(FLOORPLAN_CLUSTER_BAD)/faults.txt
	@echo "check-floorplan-cluster-bad: every fault detected, as it must be"

clean-core:
	rm -rf $(CORE)

FORCE:

# unit bench of the price-level tree, in the two-state simulator
.PHONY: unit-tree test
unit-tree:
	@mkdir -p $(BUILD)/unit/tree
	$(SIM_TWO_STATE) $(SIM_TWO_STATE_TOP) mce_price_tree_tb $(call sim_two_state_out,$(BUILD)/unit/tree/obj) \
	  -f tests/unit/tree/files.f > $(BUILD)/unit/tree/build.log 2>&1 || { tail -20 $(BUILD)/unit/tree/build.log; exit 1; }
	@for seed in 1 2 3 4; do \
	  $(BUILD)/unit/tree/obj/tb +seed=$$seed > $(BUILD)/unit/tree/seed$$seed.log 2>&1 || { tail -20 $(BUILD)/unit/tree/seed$$seed.log; exit 1; }; \
	  grep -q '^PASS' $(BUILD)/unit/tree/seed$$seed.log || { echo "unit-tree: seed $$seed gave no PASS line"; exit 1; }; \
	  grep '^PASS' $(BUILD)/unit/tree/seed$$seed.log; \
	done

# the integration test that continuous integration runs
test:
	$(PYTHON) scripts/ci.py

# threshold-voltage mix of each level's routed layout, as handed over. The check builds nothing: a level
# without its final DEF, or with one older than its placement, fails
.PHONY: vt-mix vt-mix-bad
VT_LEVELS = $(CORE) $(BUILD)/mce_cluster
vt-mix:
	@status=0; \
	for level in $(VT_LEVELS); do \
	  echo "$$level/final.def"; \
	  if [ -f $$level/final.def ] && [ $$level/2_place.def -nt $$level/final.def ]; then \
	    echo "FAIL vt_mix: $$level/final.def is older than the placed layout beside it"; status=1; continue; \
	  fi; \
	  $(PYTHON) scripts/vt_mix.py $$level/final.def || status=1; \
	done; \
	exit $$status

# a netlist and a DEF over the share, and a missing layout
VT_BAD := tests/cases/vt_bad
vt-mix-bad:
	@for layout in $(VT_BAD)/netlist.v $(VT_BAD)/final.def $(VT_BAD)/missing.def; do \
	  if $(PYTHON) scripts/vt_mix.py $$layout; then echo "vt-mix-bad: $$layout passed"; exit 1; fi; \
	done; \
	echo "vt-mix-bad: every bad input failed, as it must"

# the cluster's drop against the top's share of the limit. The sign-off run draws each core's power at one
# node inside its outline, so its voltages judge the top's own cells alone; the landings on the cores' M6
# straps are judged in a run of the router's drop analysis with each core's power spread over them, and
# the core's own drop from its run is added
.PHONY: ir-top ir-top-bad
IR_SUPPLY := 0.7
IR_RUN ?= $(BUILD)/signoff/mce_cluster
IR_CORE_REPORT ?= $(BUILD)/signoff/mce_core/report.json
IR_LANDINGS := $(BUILD)/mce_cluster/ir_landings
IR_TOP = $(PYTHON) scripts/ir_top.py --supply $(IR_SUPPLY) --limit-pct 2.0
IR_TOTAL := --total-pct 3.0
IR_BLOCKS = $$(awk '$$1 == "-" && $$3 == "mce_core" { print "--block " $$2 }' $(BUILD)/mce_cluster/final.def)
ir-top:
	@status=0; \
	$(IR_TOP) cells --ir $(IR_RUN)/ir $(IR_BLOCKS) || status=1; \
	rm -rf $(IR_LANDINGS); mkdir -p $(IR_LANDINGS); \
	IR_OUT=$(IR_LANDINGS) IR_DB=$(BUILD)/mce_cluster/final.odb IR_CELL_POWER=$(IR_RUN)/power/instances.tsv \
	  IR_CORE_REPORT=$(IR_CORE_REPORT) IR_SOURCES=signoff/mce_cluster.power.toml IR_SUPPLY=$(IR_SUPPLY) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER_RUN) flow/cluster/ir_landings.tcl > $(IR_LANDINGS)/run.log 2>&1 \
	  || { tail -5 $(IR_LANDINGS)/run.log; status=1; }; \
	$(IR_TOP) landings --landings $(IR_LANDINGS) --core-report $(IR_CORE_REPORT) $(IR_TOTAL) || status=1; \
	exit $$status

# each bad case must fail: a cell over the share, a landing over the share on VDD and over the whole
# limit with the core's drop on VSS, a core report without its VSS drop, and a run without its landings
IR_BAD := tests/cases/ir_bad
ir-top-bad:
	@if $(IR_TOP) cells --ir $(IR_BAD) --block u_core0; then echo "ir-top-bad: the bad cells passed"; exit 1; fi
	@fails=$$($(IR_TOP) landings --landings $(IR_BAD)/landings --core-report $(IR_BAD)/landings/core_report.json $(IR_TOTAL) | tee -a /dev/stderr | grep -c '^FAIL'); \
	if [ "$$fails" != 2 ]; then echo "ir-top-bad: $$fails of the 2 bad rails failed"; exit 1; fi
	@if $(IR_TOP) landings --landings $(IR_BAD)/landings --core-report $(IR_BAD)/core_report_no_drop.json $(IR_TOTAL); then \
	  echo "ir-top-bad: passed without the core's drop"; exit 1; fi
	@if $(IR_TOP) landings --landings $(IR_BAD) --core-report $(IR_BAD)/landings/core_report.json $(IR_TOTAL); then \
	  echo "ir-top-bad: passed without the list of landings"; exit 1; fi
	@echo "ir-top-bad: every bad case failed, as it must"

# the whole sign-off of both levels from a clean checkout, and the project's own checks; outside CI
.PHONY: signoff signoff-core signoff-cluster own-checks
signoff:
	@status=0; \
	$(MAKE) all || status=1; \
	$(MAKE) signoff-core || status=1; \
	$(MAKE) signoff-cluster || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-core:
	$(SIGNOFF) run signoff/mce_core.toml -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mce_core

signoff-cluster:
	$(SIGNOFF) run signoff/mce_cluster.toml -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/mce_cluster

# the release bars, after the whole runs; kept out of build/signoff, where the cluster's levels check looks
# for the core's own run
.PHONY: signoff-release
signoff-release:
	@status=0; \
	$(SIGNOFF) run signoff/mce_core.toml --release -j 8 --out $(BUILD)/release/mce_core || status=1; \
	$(SIGNOFF) run signoff/mce_cluster.toml --release -j 8 --out $(BUILD)/release/mce_cluster || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for target in checks vt-mix check-floorplan check-floorplan-cluster unit-tree same-side same-side-bad flat-timing ir-top ir-top-bad equiv equiv-bad; do \
	  $(MAKE) $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# stages after placement, which use core_stage above
-include flow/core/route.mk
include tools/equiv.mk

# each side of every core port group in flat timing, split at the core's port buffers
FLAT_GROUPS := $(BUILD)/flat_groups
FLAT_GROUP_SESSIONS := slow_func fast_func slow_shift fast_shift
.PHONY: flat-groups
flat-groups: $(foreach session,$(FLAT_GROUP_SESSIONS),$(FLAT_GROUPS)/$(session)_groups.txt)

# $(call flat_group_session,CORNER,MODE)
define flat_group_session
$(FLAT_GROUPS)/$(1)_$(2)_groups.txt: flat-force flow/flat_groups.tcl $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_GROUPS)/logs
	@echo "flat groups $(1) $(2)"
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/mce_cluster_$(2).sdc FLAT_CORE_SDC=constraints/mce_core_$(2).sdc FLAT_LIBS="$$(call flat_libs,$(1))" \
	  FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$$(call flat_cluster_spef,$(1)) \
	  FLAT_CORE_NETLIST=$(FLAT_CORE)/final.v FLAT_CORE_SPEF=$$(call flat_core_spef,$(1)) $(FLAT_ENV) FLAT_OUT=$(FLAT_GROUPS) \
	  $(ROUTER_RUN) flow/flat_groups.tcl > $(FLAT_GROUPS)/logs/$(1)_$(2).log 2>&1 \
	  || { grep '^FAIL' $(FLAT_GROUPS)/logs/$(1)_$(2).log || tail -20 $(FLAT_GROUPS)/logs/$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "FAIL flat groups $(1) $(2): no results written"; exit 1; }
endef
$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call flat_group_session,$(corner),$(mode)))))

# hand-off views of both levels, gathered from the routed layouts. The parasitics are sign-off's extraction at
# each corner, taken from the whole sign-off run when it read the same routed DEF, else extracted here alone.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := mce_core mce_cluster
CORE_RUN ?=
CLUSTER_RUN ?=
.PHONY: handoff handoff-gather
handoff: final gds spef abstract cluster_all cluster_views
	@$(MAKE) --no-print-directory handoff-gather

handoff-gather:
	@rm -rf $(HANDOFF)/mce_core $(HANDOFF)/mce_cluster
	@mkdir -p $(HANDOFF)/mce_core $(HANDOFF)/mce_cluster
	cp $(CORE)/final.gds $(CORE)/final.v $(CORE)/abstract/mce_core.lef $(HANDOFF)/mce_core/
	cp $(foreach c,$(CORNERS),$(CORE)/abstract/mce_core_$(c).lib) $(HANDOFF)/mce_core/
	cp $(SDC_CORE_FUNC) constraints/mce_core_shift.sdc $(HANDOFF)/mce_core/
	cp $(BUILD)/mce_cluster/final.gds $(BUILD)/mce_cluster/final.v $(BUILD)/mce_cluster/abstract/mce_cluster.lef $(HANDOFF)/mce_cluster/
	cp $(foreach c,$(CORNERS),$(BUILD)/mce_cluster/abstract/mce_cluster_$(c).lib) $(HANDOFF)/mce_cluster/
	cp constraints/mce_cluster_func.sdc constraints/mce_cluster_shift.sdc $(HANDOFF)/mce_cluster/
	@sources=""; \
	for level in $(HANDOFF_LEVELS); do \
	  extraction=$(BUILD)/signoff/$$level; \
	  if ! cmp -s $$extraction/layout/final.def $(BUILD)/$$level/final.def; then \
	    extraction=$(HANDOFF)/extraction/$$level; \
	    echo "sign-off extraction of $$level"; \
	    $(SIGNOFF) run signoff/$$level.toml --only parasitics --out $$extraction > $(HANDOFF)/extraction_$$level.log 2>&1 \
	      || { tail -20 $(HANDOFF)/extraction_$$level.log; exit 1; }; \
	    cmp -s $$extraction/layout/final.def $(BUILD)/$$level/final.def || { echo "$$level: extraction of another layout"; exit 1; }; \
	  fi; \
	  for pair in slow:SS fast:FF typical:TT; do \
	    cp $$extraction/parasitics/$${pair#*:}.spef $(HANDOFF)/$$level/final_$${pair%%:*}.spef || exit 1; \
	  done; \
	  sources="$$sources --spef-source $$level=$$extraction/parasitics"; \
	done; \
	$(PYTHON) scripts/manifest.py --handoff $(HANDOFF) --build $(BUILD) --core-run "$(CORE_RUN)" --cluster-run "$(CLUSTER_RUN)" \
	  $$sources --out $(HANDOFF)/MANIFEST.csv
	@column -s, -t $(HANDOFF)/MANIFEST.csv | cut -c1-160

# tables of the documents, written from the builds of other targets, which these never start
.PHONY: doc-tables bus-query
BUS_PLAN := $(BUILD)/bus_plan
POWER_RUN ?= $(IR_RUN)
bus-query:
	@test -f $(BUILD)/mce_cluster/final.odb || { echo "bus-query: no routed cluster; run make cluster_final"; exit 1; }
	@mkdir -p $(BUS_PLAN)
	BUS_DB=$(BUILD)/mce_cluster/final.odb BUS_OUT=$(BUS_PLAN)/query.tsv $(ROUTER_RUN) scripts/bus_query.tcl > $(BUS_PLAN)/query.log 2>&1 \
	  || { tail -20 $(BUS_PLAN)/query.log; exit 1; }

doc-tables: bus-query
	@test -n "$(CORE_RUN)" -a -n "$(CLUSTER_RUN)" || { echo "doc-tables: name the runs, as in make doc-tables CORE_RUN=C6 CLUSTER_RUN=T6"; exit 1; }
	@test -s $(FLAT)/summary.txt || { echo "doc-tables: no flat timing in $(FLAT); run make flat-timing"; exit 1; }
	@test -s $(FLAT_GROUPS)/slow_func_groups.txt || { echo "doc-tables: no port groups in $(FLAT_GROUPS); run make flat-groups"; exit 1; }
	$(PYTHON) scripts/budget_table.py --groups $(FLAT_GROUPS) --sdc $(SDC_CORE_FUNC) --shift-sdc constraints/mce_core_shift.sdc \
	  --run "$(CORE_RUN) and $(CLUSTER_RUN)" --doc doc/budgets.rst
	$(PYTHON) scripts/bus_table.py --query $(BUS_PLAN)/query.tsv --def $(BUILD)/mce_cluster/final.def --db $(BUILD)/mce_cluster/final.odb \
	  --flat $(FLAT) --groups $(FLAT_GROUPS) --run $(CLUSTER_RUN) --flat-run "$(CORE_RUN) and $(CLUSTER_RUN)" \
	  --plan doc/bus_plan.rst --flat-doc doc/bus_plan_flat.rst
	$(PYTHON) scripts/integration_tables.py --query $(BUS_PLAN)/query.tsv --groups $(FLAT_GROUPS) --build $(BUILD) \
	  --power-run $(POWER_RUN) --ir-run $(IR_RUN) --landings $(IR_LANDINGS) --run "$(CORE_RUN) and $(CLUSTER_RUN)" --doc doc/integration.rst
	$(PYTHON) scripts/unit_cells.py --netlist mce_core=$(CORE)/synth.v --netlist mce_cluster=$(BUILD)/mce_cluster/synth.v \
	  --run "$(CORE_RUN) and $(CLUSTER_RUN)" --doc doc/specification.rst
	$(PYTHON) scripts/gated_share.py --netlist mce_core=$(CORE)/synth.v --netlist mce_cluster=$(BUILD)/mce_cluster/synth.v \
	  --run "$(CORE_RUN) and $(CLUSTER_RUN)" --doc doc/specification.rst
	$(PYTHON) scripts/review_figures.py --build $(BUILD) --core-run $(CORE_RUN) --cluster-run $(CLUSTER_RUN) --doc doc/design_review.rst
