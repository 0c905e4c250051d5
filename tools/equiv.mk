# equivalence of each level's latest netlist with the RTL, included by the top Makefile after the flow files

EQUIV_CHECK ?= eqcheck
EQUIV_WALL ?= 3600
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_PORTS := tools/equiv_ports.py

.PHONY: equiv equiv-core equiv-cluster equiv-bad

equiv: equiv-core equiv-cluster

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# the routed netlist where the route was run, else the placed one; the stage database keeps it current
EQUIV_CORE_DONE := $(if $(wildcard $(BUILD)/mce_core/final.v),$(BUILD)/mce_core/5_1_finish.odb,$(BUILD)/mce_core/2_4_repair.odb)
EQUIV_CLUSTER_DONE := $(if $(wildcard $(BUILD)/mce_cluster/final.v),$(BUILD)/mce_cluster/6_final.odb,$(BUILD)/mce_cluster/2_place.odb)
netlist_of = $(if $(filter %/5_1_finish.odb %/6_final.odb,$(1)),$(dir $(1))final.v,$(dir $(1))2_place.v)

# core; its reference holds x constants as selector defaults, which synthesis may fill with any value,
# so an x of the reference is taken as a don't-care
equiv-core: EQUIV_NAME := core
equiv-core: EQUIV_TOP := mce_core
equiv-core: EQUIV_NETLIST = $(call netlist_of,$(EQUIV_CORE_DONE))
equiv-core: EQUIV_RTL = $(call design_files,designs/mce_core.json)
equiv-core: EQUIV_REF_OPTIONS :=
equiv-core: EQUIV_PORT_OPTIONS :=
equiv-core: EQUIV_CLOCKS := 'clk'
equiv-core: EQUIV_RESETS := rst_n: 0
equiv-core: EQUIV_GOLDEN_X := dont_care
equiv-core: EQUIV_RESET_CYCLES := 4
equiv-core: EQUIV_EXTRA :=
equiv-core: EQUIV_EXPECT := 0
equiv-core: $(EQUIV_CORE_DONE) $(EQUIV_JOB) $(EQUIV_PORTS)
	$(equiv_run)

# cluster, with each core a box compared at its pins; the core's scan inputs are tied low in the RTL and
# carry the chains in the netlist, so the copy ties them low as well
equiv-cluster: EQUIV_NAME := cluster
equiv-cluster: EQUIV_TOP := mce_cluster
equiv-cluster: EQUIV_NETLIST = $(call netlist_of,$(EQUIV_CLUSTER_DONE))
equiv-cluster: EQUIV_RTL = $(call design_files,designs/mce_cluster.json)
equiv-cluster: EQUIV_REF_OPTIONS := --blackbox mce_core
equiv-cluster: EQUIV_PORT_OPTIONS := --tie-pin mce_core/scan_in=12
equiv-cluster: EQUIV_CLOCKS := 'clk', 'mgmt_clk'
equiv-cluster: EQUIV_RESETS := rst_n: 0, mgmt_rst_n: 0
equiv-cluster: EQUIV_GOLDEN_X := free
equiv-cluster: EQUIV_RESET_CYCLES := 12
equiv-cluster: EQUIV_EXTRA := control_rule: off
equiv-cluster: EQUIV_EXPECT := 0
equiv-cluster: $(EQUIV_CLUSTER_DONE) $(EQUIV_JOB) $(EQUIV_PORTS)
	$(equiv_run)

# the cluster check again on a copy whose two report valid outputs take each other's drivers: it must
# find the difference (a gate deep in the netlist took 44 minutes to find)
equiv-bad: EQUIV_NAME := bad
equiv-bad: EQUIV_TOP := mce_cluster
equiv-bad: EQUIV_NETLIST = $(call netlist_of,$(EQUIV_CLUSTER_DONE))
equiv-bad: EQUIV_RTL = $(call design_files,designs/mce_cluster.json)
equiv-bad: EQUIV_REF_OPTIONS := --blackbox mce_core
equiv-bad: EQUIV_PORT_OPTIONS := --tie-pin mce_core/scan_in=12
equiv-bad: EQUIV_CLOCKS := 'clk', 'mgmt_clk'
equiv-bad: EQUIV_RESETS := rst_n: 0, mgmt_rst_n: 0
equiv-bad: EQUIV_GOLDEN_X := free
equiv-bad: EQUIV_RESET_CYCLES := 12
equiv-bad: EQUIV_EXTRA := control_rule: off
equiv-bad: EQUIV_EXPECT := 1
equiv-bad: EQUIV_MUTATE := s/\.Y(rpt0_valid)/.Y(equiv_swap)/; s/\.Y(rpt1_valid)/.Y(rpt0_valid)/; s/\.Y(equiv_swap)/.Y(rpt1_valid)/
equiv-bad: $(EQUIV_CLUSTER_DONE) $(EQUIV_JOB) $(EQUIV_PORTS)
	$(equiv_run)

# the checker refuses a path through a link and inputs in its own folder, so it runs in the resolved
# folder with every input copied one level below; the synthesis stages carry no box, so each gets the box
# ports appended; exit 0 is a proof, 1 a difference, and anything else is no answer
define equiv_run
@set -e; \
work=$$(realpath -m $(BUILD))/equiv/$(EQUIV_NAME); \
stages=$(BUILD)/$(EQUIV_TOP)/stages; \
test -d $$stages || { echo "equiv-$(EQUIV_NAME): no synthesis stages in $$stages"; exit 1; }; \
rm -rf $$work; \
mkdir -p $$work/in; \
echo "equiv-$(EQUIV_NAME): $(EQUIV_NETLIST) against the RTL of $(EQUIV_TOP)"; \
$(SYNTHESIS) ref --top $(EQUIV_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(EQUIV_REF_OPTIONS) --remove-port scan_out \
  --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQUIV_RTL) > $$work/ref.log 2>&1 \
  || { tail -20 $$work/ref.log; exit 1; }; \
$(PYTHON) $(EQUIV_PORTS) $(EQUIV_NETLIST) $$work/in/net.v --top $(EQUIV_TOP) --remove-port scan_out $(EQUIV_PORT_OPTIONS); \
if [ -n "$(EQUIV_MUTATE)" ]; then \
  cp $$work/in/net.v $$work/net_good.v; \
  sed -i '$(EQUIV_MUTATE)' $$work/in/net.v; \
  if cmp -s $$work/net_good.v $$work/in/net.v; then echo "equiv-$(EQUIV_NAME): the netlist was not changed"; exit 1; fi; \
  diff $$work/net_good.v $$work/in/net.v || true; \
fi; \
cp -r $$stages $$work/in/stages; \
if grep -q '^module' $$work/in/ref.v.boxes; then \
  for stage in $$work/in/stages/*.v; do cat $$work/in/ref.v.boxes >> $$stage; done; \
fi; \
sed -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@LIBS@|$(call equiv_list,$(SLOW_LIBS))|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
  -e "s|@RESETS@|$(EQUIV_RESETS)|" -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@EXTRA@|$(EQUIV_EXTRA)|" $(EQUIV_JOB) > $$work/job.yaml; \
start=$$(date +%s); \
status=0; \
( cd $$work && $(EQUIV_CHECK) --config job.yaml > run.log 2>&1 ) || status=$$?; \
grep -h 'Verdict' $$work/run.log | tail -1 | sed 's/^.*Verdict/Verdict/'; \
echo "equiv-$(EQUIV_NAME): exit $$status after $$(( $$(date +%s) - start )) s, log in $$work"; \
if [ $$status -ne $(EQUIV_EXPECT) ]; then echo "equiv-$(EQUIV_NAME): FAIL (exit $(EQUIV_EXPECT) expected)"; exit 1; fi; \
echo "equiv-$(EQUIV_NAME): PASS"
endef
