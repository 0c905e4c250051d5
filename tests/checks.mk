# the project's own simulation checks, included by the top Makefile

include tools/sim.mk

BUILD ?= build
PYTHON ?= python3
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/mce_pkg.sv $(filter-out $(RTL_DIR)/mce_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECKS ?= $(BUILD)/checks
CHECK_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_L.v

.PHONY: checks checks-bad latency latency-bad xcheck xcheck-bad scan-shift scan-shift-bad scan-core scan-cluster

checks: latency xcheck scan-shift
checks-bad: latency-bad xcheck-bad scan-shift-bad

# $(call verdict,NAME,LOG,STATUS): the lines that matter, and a pass only with status 0 and the PASS line
define verdict
	@grep -E '^(CHECKED|NOTE|FIGURE|ERROR|PASS|FAIL|CHAIN|SHIFT|chain|SE of) ' $(2) || tail -20 $(2)
	@if [ "$$(cat $(3))" = 0 ] && grep -q '^PASS $(1)' $(2); then :; else \
	  grep -q '^FAIL' $(2) || echo "FAIL $(1): no verdict, see $(2)"; exit 1; fi
endef

# $(call expect_failure,NAME,LOG,PATTERN): a bad input must fail, and for the injected reason
define expect_failure
	@if grep -q '^PASS' $(2) || ! grep -qE '$(3)' $(2); then \
	  echo "$(1): the bad input was not caught, see $(2)"; exit 1; \
	else \
	  grep -E '$(3)' $(2) | head -5; echo "$(1): failure detected, as it must be"; \
	fi
endef

# latency, in both simulators

LATENCY_FILES = $(CHECK_MODELS) $(RTL_FILES) tests/latency/mce_latency_tb.sv

# $(call latency_run,FOLDER,PLUSARGS)
define latency_run
	@mkdir -p $(1)
	@status=0; $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) mce_latency_tb $(LATENCY_FILES) $(2) \
	  > $(1)/four_state.log 2>&1 || status=$$?; echo $$status > $(1)/four_state.status
	@status=0; ( $(SIM_TWO_STATE) $(SIM_TWO_STATE_TOP) mce_latency_tb $(call sim_two_state_out,$(1)/two_state) \
	  $(LATENCY_FILES) > $(1)/two_state_build.log 2>&1 || { tail -20 $(1)/two_state_build.log; exit 1; }; \
	  $(1)/two_state/tb $(2) ) > $(1)/two_state.log 2>&1 || status=$$?; echo $$status > $(1)/two_state.status
endef

latency:
	$(call latency_run,$(CHECKS)/latency)
	@echo "four-state simulator:"
	$(call verdict,latency,$(CHECKS)/latency/four_state.log,$(CHECKS)/latency/four_state.status)
	@echo "two-state simulator:"
	$(call verdict,latency,$(CHECKS)/latency/two_state.log,$(CHECKS)/latency/two_state.status)

# limits shortened below the measured figures
latency-bad:
	$(call latency_run,$(CHECKS)/latency_bad,+ingress_limit=4 +egress_limit=5)
	$(call expect_failure,latency-bad,$(CHECKS)/latency_bad/four_state.log,^ERROR (ingress to core|core to egress) [0-9]+ cycles)
	$(call expect_failure,latency-bad,$(CHECKS)/latency_bad/two_state.log,^ERROR (ingress to core|core to egress) [0-9]+ cycles)

# four-state reset check of the core and the cluster

# $(call xcheck_run,FOLDER,RTL)
define xcheck_run
	@mkdir -p $(1)
	@status=0; $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) mce_core_xcheck_tb $(CHECK_MODELS) $(2) \
	  tests/xcheck/mce_core_xcheck_tb.sv > $(1)/core.log 2>&1 || status=$$?; echo $$status > $(1)/core.status
	@status=0; $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) mce_cluster_xcheck_tb $(CHECK_MODELS) $(2) \
	  tests/xcheck/mce_cluster_xcheck_tb.sv +mode=both > $(1)/cluster.log 2>&1 || status=$$?; echo $$status > $(1)/cluster.status
	@status=0; $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) mce_cluster_xcheck_tb $(CHECK_MODELS) $(2) \
	  tests/xcheck/mce_cluster_xcheck_tb.sv +mode=main > $(1)/cluster_main.log 2>&1 || status=$$?; echo $$status > $(1)/cluster_main.status
endef

xcheck:
	$(call xcheck_run,$(CHECKS)/xcheck,$(RTL_FILES))
	$(call verdict,xcheck mce_core,$(CHECKS)/xcheck/core.log,$(CHECKS)/xcheck/core.status)
	$(call verdict,xcheck mce_cluster,$(CHECKS)/xcheck/cluster.log,$(CHECKS)/xcheck/cluster.status)
	$(call verdict,xcheck mce_cluster,$(CHECKS)/xcheck/cluster_main.log,$(CHECKS)/xcheck/cluster_main.status)

# a copy of the RTL in which a credit counter of the core has lost its reset
XCHECK_BAD := $(CHECKS)/xcheck_bad

xcheck-bad:
	@rm -rf $(XCHECK_BAD)/rtl
	@mkdir -p $(XCHECK_BAD)
	cp -r $(RTL_DIR) $(XCHECK_BAD)/rtl
	patch -d $(XCHECK_BAD) -p1 < tests/xcheck/reset_bad.patch
	$(call xcheck_run,$(XCHECK_BAD),$(patsubst $(RTL_DIR)/%,$(XCHECK_BAD)/rtl/%,$(RTL_FILES)))
	$(call expect_failure,xcheck-bad,$(XCHECK_BAD)/core.log,^ERROR .* unknown)
	$(call expect_failure,xcheck-bad,$(XCHECK_BAD)/cluster.log,^ERROR )

# scan shift through the stitched netlists

# the routed netlists where the route was run, since the chains are stitched again after the clock tree
SCAN_CORE_NETLIST ?= $(firstword $(wildcard $(BUILD)/mce_core/final.v) $(BUILD)/mce_core/2_place.v)
SCAN_CLUSTER_NETLIST ?= $(firstword $(wildcard $(BUILD)/mce_cluster/final.v) $(BUILD)/mce_cluster/2_place.v)
SCAN_CORE_CHAINS := 12
SCAN_CORE_CHAIN_MAX := 1200
SCAN_CLUSTER_CHAINS := 17

SCAN_CHECK = $(PYTHON) tests/scan/scan_check.py --kit-models $(PLATFORM_DIR)/verilog/stdcell \
  --models $(CHECK_MODELS) --bench tests/scan/mce_scan_tb.sv \
  --simulator "$(SIM_FOUR_STATE) $(SIM_NETLIST) $(SIM_FOUR_STATE_TOP) mce_scan_tb"

scan-shift: scan-core scan-cluster

# $(call scan_run,FOLDER,ARGUMENTS)
define scan_run
	@mkdir -p $(1)
	@status=0; $(SCAN_CHECK) --out $(1) $(2) > $(1)/check.log 2>&1 || status=$$?; echo $$status > $(1)/check.status
endef

scan-core:
	$(call scan_run,$(CHECKS)/scan_core,--level core --netlist $(SCAN_CORE_NETLIST) --top mce_core \
	  --chains $(SCAN_CORE_CHAINS) --max-length $(SCAN_CORE_CHAIN_MAX))
	$(call verdict,scan core,$(CHECKS)/scan_core/check.log,$(CHECKS)/scan_core/check.status)

scan-cluster:
	$(call scan_run,$(CHECKS)/scan_cluster,--level cluster --netlist $(SCAN_CLUSTER_NETLIST) \
	  --core-netlist $(SCAN_CORE_NETLIST) --top mce_cluster --chains $(SCAN_CLUSTER_CHAINS))
	$(call verdict,scan cluster,$(CHECKS)/scan_cluster/check.log,$(CHECKS)/scan_cluster/check.status)

# the core netlist with the scan enable of one flop tied low, which the shift must catch
SCAN_BAD := $(CHECKS)/scan_bad

scan-shift-bad:
	@mkdir -p $(SCAN_BAD)
	@if [ ! -e $(SCAN_CORE_NETLIST) ]; then echo "scan-shift-bad: no stitched core netlist at $(SCAN_CORE_NETLIST)"; exit 1; fi
	$(PYTHON) tests/scan/break_scan_enable.py $(SCAN_CORE_NETLIST) $(SCAN_BAD)/mce_core.v
	$(call scan_run,$(SCAN_BAD),--level core --netlist $(SCAN_BAD)/mce_core.v --top mce_core \
	  --chains $(SCAN_CORE_CHAINS) --max-length $(SCAN_CORE_CHAIN_MAX))
	$(call expect_failure,scan-shift-bad,$(SCAN_BAD)/check.log,^(ERROR chain|SHIFT FAIL))

# same-side streams of the core against one order every 8 cycles, on the core testbench
CORE_BENCH_FILES = $(CHECK_MODELS) $(RTL_FILES) tb/mce_core_tb.sv

.PHONY: same-side same-side-bad
same-side:
	@mkdir -p $(CHECKS)/same_side
	@$(SIM_TWO_STATE) $(SIM_TWO_STATE_TOP) mce_core_tb $(call sim_two_state_out,$(CHECKS)/same_side/obj) \
	  $(CORE_BENCH_FILES) > $(CHECKS)/same_side/build.log 2>&1 || { tail -20 $(CHECKS)/same_side/build.log; exit 1; }
	$(PYTHON) tests/throughput/same_side.py $(CHECKS)/same_side/obj/tb --log $(CHECKS)/same_side/runs.log

# with the limit cut to 6 cycles, the check must fail
same-side-bad: same-side-build-only
	@if $(PYTHON) tests/throughput/same_side.py $(CHECKS)/same_side/obj/tb --limit 6 --log $(CHECKS)/same_side/bad.log; then \
	  echo "same-side-bad: the cut limit passed"; exit 1; \
	else echo "same-side-bad: failure detected, as it must be"; fi

.PHONY: same-side-build-only
same-side-build-only:
	@mkdir -p $(CHECKS)/same_side
	@$(SIM_TWO_STATE) $(SIM_TWO_STATE_TOP) mce_core_tb $(call sim_two_state_out,$(CHECKS)/same_side/obj) \
	  $(CORE_BENCH_FILES) > $(CHECKS)/same_side/build.log 2>&1 || { tail -20 $(CHECKS)/same_side/build.log; exit 1; }

# core 0's modify stream in the cluster bench against the time of a control read, the run timed of its
# extra bench, which sign-off's bench check does not run
CLUSTER_BENCH_FILES = $(CHECK_MODELS) $(RTL_FILES) tb/mce_cluster_tb.sv

.PHONY: cluster-timed
cluster-timed:
	@mkdir -p $(CHECKS)/cluster_timed
	@$(SIM_TWO_STATE) $(SIM_TWO_STATE_TOP) mce_cluster_tb $(call sim_two_state_out,$(CHECKS)/cluster_timed/obj) \
	  $(CLUSTER_BENCH_FILES) > $(CHECKS)/cluster_timed/build.log 2>&1 || { tail -20 $(CHECKS)/cluster_timed/build.log; exit 1; }
	@status=0; $(CHECKS)/cluster_timed/obj/tb +test=timed +period_ns=0.851 > $(CHECKS)/cluster_timed/run.log 2>&1 || status=$$?; \
	grep -E '^(cycle [0-9]+: control read|BENCH)' $(CHECKS)/cluster_timed/run.log | head -5; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(CHECKS)/cluster_timed/run.log && ! grep -q '^BENCH FAIL' $(CHECKS)/cluster_timed/run.log; then \
	  echo "PASS cluster-timed"; else echo "FAIL cluster-timed: see $(CHECKS)/cluster_timed/run.log"; exit 1; fi
