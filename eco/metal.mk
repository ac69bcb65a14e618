# =============================================================================
# metal.mk
# Metal-only changes on the spare cells of the base
# =============================================================================

# The Makefile defines ROOT, BUILD_DIR, PLATFORM, ORFS, ECO_RESULTS, NUM_CORES
# and the stage macro. The base is the routed layout of make eco. A change
# is a patch file in Tcl that lists the spare cells it uses and the pins it
# moves (Implementation Flow, section 7.5); METAL_PATCH names it. No patch is
# part of the release: the stage is kept for the next functional change.

METAL_PATCH   ?=
METAL_DIR     := $(BUILD_DIR)/metal
METAL_RESULTS := $(BUILD_DIR)/orfs/results/asap7/lira_oct/metal
METAL_SYNTH   := $(BUILD_DIR)/metal_synth
METAL_SIGNOFF := signoff/lira_oct_metal.toml

.PHONY: metal-netlist metal-synth metal-eco metal-eco-bad report-metal-paths

# The stages below take the base as make eco left it in the build folder and
# never rebuild it, since the changed RTL would make every base stage rerun.
METAL_BASE_CHECK = @test -f $(ECO_RESULTS)/6_final.odb || \
  { echo "metal: no base at $(ECO_RESULTS)/6_final.odb; run make eco first" >&2; exit 1; }

# The changed RTL through the flow's own synthesis, in a folder of its own;
# sign-off's equivalence and gate-level checks take this netlist.
metal-synth: platform
	$(call stage,metal-synth,none,$(SYNTH_INPUTS),$(ORFS) WORK_HOME=$(METAL_SYNTH)/orfs clean_synth synth)

# The base's cells, places and connections, from which a patch is written
metal-netlist:
	$(METAL_BASE_CHECK)
	@mkdir -p $(METAL_DIR)
	LIRA_ODB=$(ECO_RESULTS)/6_final.odb LIRA_NETLIST_DUMP=$(METAL_DIR)/base_netlist.tsv \
	  openroad -no_splash -exit $(ROOT)/eco/dump_netlist.tcl > $(METAL_DIR)/dump_netlist.log
	@echo "metal-netlist: $(METAL_DIR)/base_netlist.tsv"

METAL_SESSION = LIRA_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) NUM_CORES=$(NUM_CORES) \
  LIRA_BASE_ODB=$(ECO_RESULTS)/6_final.odb LIRA_PATCH=$(1) \
  LIRA_METAL_OUT=$(2) LIRA_METAL_LOG=$(2)/metal_eco.log \
  openroad -no_splash -exit $(ROOT)/eco/metal_eco.tcl > $(2)/metal_eco.log

METAL_COMMAND = rm -rf $(METAL_DIR) $(METAL_RESULTS) && mkdir -p $(METAL_DIR) $(METAL_RESULTS) && \
  cp $(abspath $(METAL_PATCH)) $(METAL_DIR)/patch.tcl && \
  $(call METAL_SESSION,$(METAL_DIR)/patch.tcl,$(METAL_DIR)) && \
  cp $(METAL_DIR)/7_metal.odb $(METAL_RESULTS)/6_1_fill.odb && \
  cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
  cp $(ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc && \
  $(ORFS) FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds

# The stage reruns when the patch or the session script changes, or when the
# base does. Sign-off of the result: signoff run $(METAL_SIGNOFF).
metal-eco:
	$(METAL_BASE_CHECK)
	@test -n "$(METAL_PATCH)" || { echo "metal-eco: give the patch, METAL_PATCH=FILE" >&2; exit 1; }
	@test -f "$(METAL_PATCH)" || { echo "metal-eco: no patch $(METAL_PATCH)" >&2; exit 1; }
	$(call stage,metal-eco,eco,$(abspath $(METAL_PATCH)) eco/metal_eco.tcl flow/eco/route_rules.tcl,$(METAL_COMMAND))

# The session must refuse a patch that resizes a base cell, before it routes
metal-eco-bad:
	$(METAL_BASE_CHECK)
	@rm -rf $(METAL_DIR)/bad && mkdir -p $(METAL_DIR)/bad
	! $(call METAL_SESSION,$(ROOT)/tests/cases/metal_eco/resize_cell.tcl,$(METAL_DIR)/bad)
	grep -q 'metal_eco: cell .* was moved or changed' $(METAL_DIR)/bad/metal_eco.log
	@echo "metal-eco-bad: the resized cell failed the session as expected"

# Worst setup, hold and slew through the change's new nets, one session for
# each mode and corner, on sign-off's extraction of the changed layout
report-metal-paths:
	LIRA_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) LIRA_ODB=$(METAL_RESULTS)/6_final.odb \
	  LIRA_SPEF_DIR=$(ROOT)/build/signoff/lira_oct/parasitics LIRA_PATCH=$(METAL_DIR)/patch.tcl \
	  LIRA_REPORT=$(METAL_DIR)/metal_paths.txt tclsh $(ROOT)/eco/report_metal_paths.tcl
	cat $(METAL_DIR)/metal_paths.txt
