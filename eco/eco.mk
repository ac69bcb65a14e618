# =============================================================================
# eco.mk
# Error-counter clear on the metal layers of release 1.1
# =============================================================================

# The Makefile defines ROOT, BUILD_DIR, PLATFORM, ORFS, ORFS_RESULTS,
# ECO_RESULTS, NUM_CORES and the stage macro. The base is release 1.1's
# layout, which the unchanged RTL and flow rebuild up to make eco.

ECO_SRC       := $(BUILD_DIR)/eco_src
ECO_SYNTH     := $(BUILD_DIR)/eco_synth
METAL_DIR     := $(BUILD_DIR)/metal
METAL_RESULTS := $(BUILD_DIR)/orfs/results/asap7/lira_oct/metal
BASE_DIGEST   := $(BUILD_DIR)/base_digest
ECO_PATCHES   := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_SIGNOFF   := signoff/lira_oct_eco.toml

# Recorded from a clean build of release 1.1 at 10 threads (Implementation
# Flow, section 7.5)
BASE_RECORD   := $(ROOT)/eco/base_1_1.digest

.PHONY: eco-rtl eco-synth base-digest base-digest-bad metal-eco metal-eco-bad report-clear-paths

# -----------------------------------------------------------------------------
# Changed RTL, model and bench
# -----------------------------------------------------------------------------

# A copy of the release 1.1 sources with the patches applied; design.json in
# the copy names the copied files.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp -r rtl model tb sim design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	cd $(ROOT) && python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["model"] = p + d["model"]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(patsubst $(ROOT)/%,%,$(ECO_SRC))/
	@echo "eco-rtl: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' \
            2>/dev/null)

# The changed RTL through the flow's own synthesis; sign-off's equiv and the
# gate-level bench take this netlist.
eco-synth: platform eco-rtl
	$(call stage,eco-synth,none,$(addprefix $(ROOT)/,$(ECO_RTL)) flow/config.mk \
	  constraints/lira_oct.flow.sdc constraints/lira_oct.common.tcl $(PLATFORM)/.kit_sha256,\
	  $(ORFS) WORK_HOME=$(ECO_SYNTH)/orfs VERILOG_FILES="$(addprefix $(ROOT)/,$(ECO_RTL))" clean_synth synth)

# -----------------------------------------------------------------------------
# Base
# -----------------------------------------------------------------------------

base-digest: eco
	@mkdir -p $(BASE_DIGEST)
	LIRA_ODB=$(ECO_RESULTS)/6_final.odb LIRA_DUMP=$(BASE_DIGEST) \
	  openroad -no_splash -exit $(ROOT)/scripts/base_digest.tcl > $(BASE_DIGEST)/base_digest.log 2>&1 \
	  || { tail -20 $(BASE_DIGEST)/base_digest.log; exit 1; }
	python3 $(ROOT)/scripts/base_compare.py $(BASE_DIGEST)/digest.txt $(BASE_RECORD)

# The comparison must fail, naming the instances, on a copy of the base with
# one cell moved by a site
base-digest-bad: base-digest
	@mkdir -p $(BASE_DIGEST)/moved
	LIRA_ODB=$(ECO_RESULTS)/6_final.odb LIRA_BAD_ODB=$(BASE_DIGEST)/moved/moved_cell.odb \
	  openroad -no_splash -exit $(ROOT)/tests/cases/base_digest_moved_cell.tcl > $(BASE_DIGEST)/moved/move.log 2>&1
	LIRA_ODB=$(BASE_DIGEST)/moved/moved_cell.odb LIRA_DUMP=$(BASE_DIGEST)/moved \
	  openroad -no_splash -exit $(ROOT)/scripts/base_digest.tcl > $(BASE_DIGEST)/moved/base_digest.log 2>&1
	status=0; python3 $(ROOT)/scripts/base_compare.py $(BASE_DIGEST)/moved/digest.txt $(BASE_DIGEST)/digest.txt \
	  > $(BASE_DIGEST)/moved/compare.log || status=$$?; cat $(BASE_DIGEST)/moved/compare.log; \
	  test $$status -eq 1 && grep -q "^differs: instances " $(BASE_DIGEST)/moved/compare.log
	@echo "base-digest-bad: the moved cell failed the comparison as expected"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

METAL_SESSION = LIRA_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) NUM_CORES=$(NUM_CORES) \
  LIRA_BASE_ODB=$(ECO_RESULTS)/6_final.odb LIRA_PATCH=$(METAL_DIR)/patch.tcl \
  LIRA_METAL_OUT=$(METAL_DIR) LIRA_METAL_LOG=$(METAL_DIR)/metal_eco.log \
  openroad -no_splash -exit $(ROOT)/eco/metal_eco.tcl > $(METAL_DIR)/metal_eco.log

METAL_COMMAND = rm -rf $(METAL_DIR) $(METAL_RESULTS) && mkdir -p $(METAL_DIR) $(METAL_RESULTS) && \
  LIRA_ODB=$(ECO_RESULTS)/6_final.odb LIRA_NETLIST_DUMP=$(METAL_DIR)/base_netlist.tsv \
    openroad -no_splash -exit $(ROOT)/eco/dump_netlist.tcl > $(METAL_DIR)/dump_netlist.log && \
  python3 $(ROOT)/eco/derive_patch.py $(METAL_DIR)/base_netlist.tsv $(PLATFORM)/lib/NLDM \
    $(METAL_DIR)/patch.tcl $(METAL_DIR)/patch_report.txt && \
  $(METAL_SESSION) && \
  cp $(METAL_DIR)/7_metal.odb $(METAL_RESULTS)/6_1_fill.odb && \
  cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
  cp $(ECO_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc && \
  $(ORFS) FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds

# Only the RTL patch changes the layout; the bench patch does not
metal-eco: eco base-digest
	$(call stage,metal-eco,eco,eco/error_clear_rtl.patch eco/dump_netlist.tcl eco/derive_patch.py eco/metal_eco.tcl,$(METAL_COMMAND))

# The derivation must refuse a base whose counter logic it does not know: one
# counter bit's reset gate turned from AND to OR
metal-eco-bad: eco
	@mkdir -p $(METAL_DIR)/bad
	test -f $(METAL_DIR)/base_netlist.tsv
	python3 $(ROOT)/tests/cases/metal_eco/break_reset_gate.py $(METAL_DIR)/base_netlist.tsv \
	  $(METAL_DIR)/bad/base_netlist.tsv
	! python3 $(ROOT)/eco/derive_patch.py $(METAL_DIR)/bad/base_netlist.tsv $(PLATFORM)/lib/NLDM \
	  $(METAL_DIR)/bad/patch.tcl $(METAL_DIR)/bad/patch_report.txt | tee $(METAL_DIR)/bad/derive.log
	grep -q '^derive_patch: FAIL' $(METAL_DIR)/bad/derive.log
	@echo "metal-eco-bad: the broken base failed the derivation as expected"

# Worst setup, hold and slew through the new nets, one session for each mode
# and corner, on sign-off's extraction
report-clear-paths:
	LIRA_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) LIRA_ODB=$(METAL_RESULTS)/6_final.odb \
	  LIRA_SPEF_DIR=$(ROOT)/build/signoff/lira_oct/parasitics LIRA_PATCH=$(METAL_DIR)/patch.tcl \
	  LIRA_REPORT=$(METAL_DIR)/clear_paths.txt tclsh $(ROOT)/eco/report_clear_paths.tcl
	cat $(METAL_DIR)/clear_paths.txt
