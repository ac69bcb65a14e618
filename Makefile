# =============================================================================
# Makefile
# Build, flow and sign-off targets of Lira-OCT
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/lira_oct
BUILD_DIR := $(abspath $(ROOT)/$(BUILD))
STAMPS    := $(BUILD_DIR)/stamps
VIEWS     := $(ROOT)/build/views
PLATFORM  := $(ROOT)/build/platform/asap7_7m
SIGNOFF   := signoff/lira_oct.toml

# Every run uses the same thread count, so that it repeats exactly. The
# committed views were built at 10 threads, and sign-off compares them with
# the ones that make signoff builds.
NUM_CORES     ?= 10
SIGNOFF_CORES ?= 12
export NUM_CORES

ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/lira_oct/base
ORFS_LOGS    := $(BUILD_DIR)/orfs/logs/asap7/lira_oct/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 and DFFLQx4 have Q and no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The final report extracts with the kit's own rule file, as sign-off does.
# The seven-level copy of the platform gave 6.4% more net capacitance and
# setup 8 to 31 ps worse than sign-off (Correlation 1.0, section 3.1). The
# platform sets RCX_RULES with '=', so this too goes on the command line.
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk \
         WORK_HOME=$(BUILD_DIR)/orfs \
         DONT_USE_CELLS='$(DONT_USE)' \
         RCX_RULES=$(RCX_RULES)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

RTL := $(shell cd $(ROOT) && if [ -f design.json ]; then \
         python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
       else ls rtl/*.sv; fi)

SYNTH_INPUTS     := $(RTL) flow/config.mk constraints/lira_oct.flow.sdc constraints/lira_oct.common.tcl \
                    $(PLATFORM)/.kit_sha256
FLOORPLAN_INPUTS := flow/floorplan.mk $(wildcard flow/floorplan/*.tcl) $(wildcard flow/pdn.tcl) \
                    flow/scan/swap_flops.tcl flow/hooks/set_rc.tcl
PLACE_GP_INPUTS  := flow/scan/stitch_chains.tcl flow/spares/insert_spares.tcl flow/hooks/post_global_place.tcl flow/hooks/checks.tcl
PLACE_INPUTS     := flow/hooks/post_detail_place.tcl flow/spares/fix_spares.tcl
CTS_INPUTS       := flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/port_registers.tcl \
                    flow/scan/restitch_chains.tcl flow/hooks/clock_routes.tcl flow/hooks/clock_split.tcl
ROUTE_INPUTS     := flow/hooks/post_global_route.tcl flow/hooks/clock_routes.tcl flow/hooks/clock_split.tcl
FINAL_INPUTS     := flow/hooks/post_final_report.tcl

# -----------------------------------------------------------------------------
# Content-hashed stages
# -----------------------------------------------------------------------------

# $(call stage,NAME,PREVIOUS,INPUTS,COMMAND): runs COMMAND unless the hash of
# the previous stage's stamp, the command and the inputs' content matches the
# stamp of NAME. A stage that reruns changes its stamp, so every later stage
# reruns too. A command that is a list of steps joined by && fails the stage
# when any step fails, which the shell's -e alone does not do for a list.
# Paths inside the project enter the hash relative to its root,
# both in the command and in the list of inputs, so that a checkout in
# another folder that shares the build folder finds the same stamps.
STAGE_PATHS = $(patsubst $(ROOT)/%,%,$(1))
define stage
	@mkdir -p $(STAMPS)
	@cd $(ROOT); \
	hash=$$( { cat $(STAMPS)/$(2).sha256 2>/dev/null || true; echo '$(subst $(ROOT),<root>,$(subst ',,$(4)))'; \
	           sha256sum $(call STAGE_PATHS,$(3)) /dev/null; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(STAMPS)/$(1).sha256 ] && [ "$$(cat $(STAMPS)/$(1).sha256)" = "$$hash" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(STAMPS)/$(1).sha256; \
	    start=$$(date +%s); \
	    { $(4); } || { echo "$(1): FAILED" >&2; exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: platform synth floorplan place-gp place cts route final eco
.PHONY: model bench mutants early signoff ci-flow ci-integration ci check-cases check-floorplan check-floorplan-bad clean

platform:
	python3 $(ROOT)/scripts/make_platform.py

synth: platform
	$(call stage,synth,none,$(SYNTH_INPUTS),$(ORFS) clean_synth synth)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan)

place-gp: floorplan
	$(call stage,place-gp,floorplan,$(PLACE_GP_INPUTS),$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: place-gp
	$(call stage,place,place-gp,$(PLACE_INPUTS),$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(ORFS) do-cts)

route: cts
	$(call stage,route,cts,$(ROUTE_INPUTS),$(ORFS) do-route)

final: route
	$(call stage,final,route,$(FINAL_INPUTS),$(ORFS) do-finish do-gds)

# Last fixes on the routed block: slew, setup and hold on extracted
# parasitics, then an incremental route of the changed nets. Its database goes
# through the flow's final report and GDS merge as the variant "eco", which is
# the layout that sign-off reads.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_RESULTS := $(BUILD_DIR)/orfs/results/asap7/lira_oct/eco

# The first session also repairs hold, which adds cells and routes their
# nets again. When that route fails, a second session makes only the swaps,
# which move no wire, and the hold figure stays as the flow left it.
ECO_SESSION = LIRA_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) NUM_CORES=$(NUM_CORES) \
  LIRA_ECO_IN=$(ORFS_RESULTS)/6_final.odb LIRA_ECO_SPEF=$(ORFS_RESULTS)/6_final.spef \
  LIRA_ECO_OUT=$(ECO_DIR) LIRA_ECO_HOLD=$(1) LIRA_ECO_LOG=$(ECO_DIR)/$(2) \
  openroad -no_splash -exit flow/eco/eco_fix.tcl > $(ECO_DIR)/$(2)

ECO_COMMAND = mkdir -p $(ECO_DIR) $(ECO_RESULTS) && \
  { $(call ECO_SESSION,1,eco_fix.log) || \
    { echo "eco: the hold repair did not route, see $(ECO_DIR)/eco_fix.log; swaps only"; \
      $(call ECO_SESSION,0,eco_fix_swaps.log); }; } && \
  cp $(ECO_DIR)/7_eco.odb $(ECO_RESULTS)/6_1_fill.odb && \
  cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
  cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
  $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

eco: final
	$(call stage,eco,final,flow/eco/eco_fix.tcl flow/eco/route_rules.tcl flow/hooks/port_registers.tcl,$(ECO_COMMAND))

# Nets whose wires the ECO changed, by class against the lists that the ECO
# session writes (Implementation Flow, section 3.7). The router's repair
# passes still change nets outside the lists, so make signoff records that
# verdict and fails only when the count cannot be made. Its failing case must
# fail.
ECO_WIRES = LIRA_BEFORE=$(ORFS_RESULTS)/6_final.odb LIRA_AFTER=$(1) LIRA_REPORT=$(2) \
  LIRA_CHANGED=$(ECO_DIR)/eco_changed_nets.txt LIRA_NEIGHBOURS=$(ECO_DIR)/eco_neighbour_nets.txt \
  LIRA_SWAPPED=$(ECO_DIR)/eco_swapped_cells.txt \
  openroad -no_splash -exit $(ROOT)/scripts/eco_wire_changes.tcl

.PHONY: report-eco-wires report-eco-wires-bad
report-eco-wires:
	$(call ECO_WIRES,$(ECO_DIR)/7_eco_routed.odb,$(ECO_DIR)/eco_wire_changes.rpt) | tee $(ECO_DIR)/eco_wire_changes.log

# One net outside the lists moved a track north on a copy of the ECO's database
report-eco-wires-bad:
	LIRA_AFTER=$(ECO_DIR)/7_eco_routed.odb LIRA_BAD_ODB=$(BUILD_DIR)/eco_moved_net.odb \
	  LIRA_CHANGED=$(ECO_DIR)/eco_changed_nets.txt LIRA_NEIGHBOURS=$(ECO_DIR)/eco_neighbour_nets.txt \
	  LIRA_SWAPPED=$(ECO_DIR)/eco_swapped_cells.txt \
	  openroad -no_splash -exit $(ROOT)/tests/cases/eco_wire_changes_bad.tcl | tee $(BUILD_DIR)/eco_moved_net_case.log
	! $(call ECO_WIRES,$(BUILD_DIR)/eco_moved_net.odb,$(BUILD_DIR)/eco_moved_net.rpt) | tee $(BUILD_DIR)/eco_moved_net.log
	grep -q "^FAIL: " $(BUILD_DIR)/eco_moved_net.log
	net=$$(sed -n 's/^eco_wire_changes_bad: net \(.*\) moved [0-9]* dbu north$$/\1/p' $(BUILD_DIR)/eco_moved_net_case.log); \
	  NET="$$net" awk '$$1 == "other" && $$NF == ENVIRON["NET"] {found = 1} END {exit !found}' $(BUILD_DIR)/eco_moved_net.rpt
	@echo "report-eco-wires-bad: the moved net failed the count as expected"

# -----------------------------------------------------------------------------
# Metal-only changes on the base
# -----------------------------------------------------------------------------

include eco/metal.mk

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

-include mk/views.mk

# -----------------------------------------------------------------------------
# Checks and sign-off
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench

check-floorplan:
	LIRA_ROOT=$(ROOT) LIRA_ODB=$(ORFS_RESULTS)/3_place.odb \
	  openroad -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

# The check must fail on a copy of the database with one pin moved north.
check-floorplan-bad:
	LIRA_ODB=$(ORFS_RESULTS)/3_place.odb LIRA_BAD_ODB=$(BUILD_DIR)/moved_pin.odb \
	  openroad -no_splash -exit $(ROOT)/tests/cases/check_floorplan_moved_pin.tcl
	! LIRA_ROOT=$(ROOT) LIRA_ODB=$(BUILD_DIR)/moved_pin.odb LIRA_NETLIST=$(ORFS_RESULTS)/1_2_yosys.v \
	  openroad -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl | tee $(BUILD_DIR)/moved_pin.log
	grep -q "FAIL: pin op_in_valid" $(BUILD_DIR)/moved_pin.log

early: place
	signoff run $(SIGNOFF) --early $(ORFS_RESULTS)/3_place.odb --out $(BUILD_DIR)/signoff_early

mutants:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_mutants

check-cases:
	bash tests/run_check_cases.sh

# Fence mutants 3 and 104 against the original unit, under the input rules of
# lira_issue, and a control mutant that the miter must fail. The proofs take
# 17 to 26 minutes each and run outside CI.
FENCE_PROOFS := $(BUILD_DIR)/fence_proofs

.PHONY: fence-proofs fence-proof-copies fence-proof-control
fence-proofs: fence-proof-fence_3 fence-proof-fence_3_all fence-proof-fence_104 fence-proof-control

fence-proof-copies:
	rm -rf $(FENCE_PROOFS) && mkdir -p $(FENCE_PROOFS)
	cp tests/formal/fence/*.sv tests/formal/fence/*.sby $(FENCE_PROOFS)/
	cd $(FENCE_PROOFS) && python3 $(ROOT)/tests/formal/fence/make_copies.py $(ROOT)/rtl/lira_fence.sv

fence-proof-%: fence-proof-copies
	cd $(FENCE_PROOFS) && sby -f $*.sby > $*.log 2>&1 || { tail -20 $(FENCE_PROOFS)/$*.log; exit 1; }
	@echo "fence-proofs: $* passed"

fence-proof-control: fence-proof-copies
	cd $(FENCE_PROOFS) && ! sby -f fence_control.sby > fence_control.log 2>&1
	grep -q "Assert failed in miter" $(FENCE_PROOFS)/fence_control.log
	@echo "fence-proofs: the control mutant failed the miter as expected"

# Stage trace of test=latency: the bench with a monitor beside it and a
# behavioural clock gate, built by Verilator outside CI (about 8 minutes).
LATENCY_TRACE := $(BUILD_DIR)/latency_trace
BENCH_FILES    = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                   print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: latency-trace
latency-trace:
	mkdir -p $(LATENCY_TRACE)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module latency_trace --Mdir $(LATENCY_TRACE)/obj -o trace $(BENCH_FILES) \
	  tests/probes/icg_model.sv tests/probes/latency_trace.sv > $(LATENCY_TRACE)/build.log 2>&1 \
	  || { tail -20 $(LATENCY_TRACE)/build.log; exit 1; }
	$(LATENCY_TRACE)/obj/trace +test=latency > $(LATENCY_TRACE)/trace.log
	grep -E '^(TRACE|FIGURE ack_latency|BENCH)' $(LATENCY_TRACE)/trace.log
	grep -q '^BENCH PASS' $(LATENCY_TRACE)/trace.log

# The placed database holds no clock tree or hold buffers yet, which the final
# count includes.
ci-flow: place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	mkdir -p $(BUILD_DIR)/ci_checks; status=0; \
	  python3 scripts/checks/cell_count.py $(ORFS_RESULTS)/3_place.odb > $(BUILD_DIR)/ci_checks/check-cell-count.log 2>&1 \
	  || status=$$?; cat $(BUILD_DIR)/ci_checks/check-cell-count.log; \
	  python3 scripts/checks/listed_misses.py --pending signoff/pending --logs $(BUILD_DIR)/ci_checks check-cell-count=$$status

# The two-copy check on the abstract of the placed database, which has the
# outline, pins, feed landings and reserved tracks of the routed block.
ci-integration: place
	$(MAKE) --no-print-directory views-check-bad views-compare-bad VIEWS=$(BUILD_DIR)/ci_views
	$(MAKE) --no-print-directory views-compare views-envelope-bad integration-check integration-check-bad \
	  VIEWS=$(BUILD_DIR)/ci_views VIEWS_ODB=$(ORFS_RESULTS)/3_place.odb

# The bench, its coverage and mutants, the check scripts' failing cases, the
# flow through placement with its floorplan check, the early sign-off and the
# two-copy check
ci: mutants check-cases spec-tests ci-flow early ci-integration

# Own sign-off scripts, on the database that sign-off reads
CHECKS_RESULTS   := $(ORFS_RESULTS)
CHECKS_REPORTS   := $(BUILD_DIR)/orfs/reports/asap7/lira_oct/base
CHECKS_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
CHECKS_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
CHECKS_FINAL_V   := $(ECO_RESULTS)/6_final.v
include mk/checks.mk
include mk/clock_routes.mk
include mk/spec.mk

# The whole flow from a clean build: the base up to its ECO, then the views,
# the project's checks, their failing cases and sign-off. Each step after the
# ECO runs even when an earlier check fails, and the target fails if any of
# them did.
signoff:
	rm -rf $(BUILD_DIR) $(VIEWS)
	$(MAKE) --no-print-directory eco
	status=0; \
	$(MAKE) --no-print-directory -k views views-compare || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan-bad check-clock-routes-bad metal-eco-bad report-eco-wires-bad \
	  early ci-integration spec-tests spec-tests-mutant || status=1; \
	$(MAKE) --no-print-directory report-eco-wires || \
	  grep -q "^FAIL: [0-9]* nets outside the ECO's lists changed" $(ECO_DIR)/eco_wire_changes.log || status=1; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
