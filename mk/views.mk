# =============================================================================
# views.mk
# Hand-off views of lira_oct and the two-copy check
# =============================================================================

# The Makefile defines ROOT, BUILD_DIR, PLATFORM, VIEWS and NUM_CORES. The
# views are made from the release database, the ECO variant; point
# VIEWS_RESULTS at another results folder to try them on an older run.
VIEWS              ?= $(ROOT)/build/views
VIEWS_RESULTS      ?= $(BUILD_DIR)/orfs/results/asap7/lira_oct/eco
VIEWS_REPORTS      ?= $(BUILD_DIR)/orfs/reports/asap7/lira_oct/base
VIEWS_WORK         ?= $(VIEWS)/work
VIEWS_TECH_LEF     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_GRID         := $(ROOT)/flow/floorplan/grid.tcl
VIEWS_SCRIPTS      := $(ROOT)/scripts/views
VIEWS_CASES        := $(ROOT)/tests/cases/integration
VIEWS_COMMITTED    := $(ROOT)/views
VIEWS_REFERENCE    := $(VIEWS_COMMITTED)/release_1.0/lira_oct.lef
VIEWS_ENVELOPE     := $(VIEWS_COMMITTED)/m7_envelope.txt
INTEGRATION_WORK   ?= $(VIEWS_WORK)/integration
INTEGRATION_ROUTER ?= route

VIEWS_ODB := $(VIEWS_RESULTS)/6_final.odb
VIEWS_LEF := $(VIEWS)/lira_oct.lef
OPENROAD_PYTHON := openroad -python -no_splash -exit

VIEWS_FILES := lira_oct.gds lira_oct.lef lira_oct.v lira_oct.spef \
               lira_oct_ss.lib lira_oct_tt.lib lira_oct_ff.lib lira_oct.func_model.sdc \
               lira_oct.func.sdc lira_oct.shift.sdc lira_oct.common.tcl \
               lira_oct_scan_chains.rst lira_oct_integration.rst make_platform.py

.PHONY: views views-check views-check-bad views-envelope views-envelope-bad views-compare views-compare-bad
.PHONY: views-commit integration-check integration-check-bad

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Nothing here runs the flow, so a missing database stops the target.
$(VIEWS_RESULTS)/6_final.%:
	@echo "views: $@ is missing; the views are made after make signoff" >&2; exit 1

$(VIEWS_REPORTS)/scan_chains.txt:
	@echo "views: $@ is missing; the views are made after make signoff" >&2; exit 1

# -----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints as they are
# -----------------------------------------------------------------------------

$(VIEWS)/lira_oct.gds: $(VIEWS_RESULTS)/6_final.gds
$(VIEWS)/lira_oct.v: $(VIEWS_RESULTS)/6_final.v
$(VIEWS)/lira_oct.spef: $(VIEWS_RESULTS)/6_final.spef
$(VIEWS)/lira_oct.func.sdc: $(ROOT)/constraints/lira_oct.func.sdc
$(VIEWS)/lira_oct.shift.sdc: $(ROOT)/constraints/lira_oct.shift.sdc
$(VIEWS)/lira_oct.common.tcl: $(ROOT)/constraints/lira_oct.common.tcl
$(VIEWS)/make_platform.py: $(ROOT)/scripts/make_platform.py

$(VIEWS)/lira_oct.gds $(VIEWS)/lira_oct.v $(VIEWS)/lira_oct.spef $(VIEWS)/lira_oct.func.sdc \
$(VIEWS)/lira_oct.shift.sdc $(VIEWS)/lira_oct.common.tcl $(VIEWS)/make_platform.py:
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

$(VIEWS_LEF): $(VIEWS_ODB) $(VIEWS_SCRIPTS)/abstract_lef.py $(VIEWS_ENVELOPE) $(VIEWS_GRID)
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(OPENROAD_PYTHON) $(VIEWS_SCRIPTS)/abstract_lef.py $< $@.tmp --m7-envelope $(VIEWS_ENVELOPE) --grid $(VIEWS_GRID) \
	  > $(VIEWS_WORK)/abstract_lef.log 2>&1 || { cat $(VIEWS_WORK)/abstract_lef.log; exit 1; }
	grep '^abstract_lef:' $(VIEWS_WORK)/abstract_lef.log
	mv $@.tmp $@

views-check: $(VIEWS_LEF)
	python3 $(VIEWS_SCRIPTS)/check_lef.py $< --tech-lef $(VIEWS_TECH_LEF) --grid $(VIEWS_GRID)

# The good case must pass, and each bad case must fail with its own finding.
views-check-bad:
	@mkdir -p $(VIEWS_WORK)
	python3 $(VIEWS_SCRIPTS)/check_lef.py $(VIEWS_CASES)/abstract_good.lef \
	  --tech-lef $(VIEWS_TECH_LEF) --grid $(VIEWS_GRID)
	! python3 $(VIEWS_SCRIPTS)/check_lef.py $(VIEWS_CASES)/abstract_m7_cover.lef \
	  --tech-lef $(VIEWS_TECH_LEF) --grid $(VIEWS_GRID) | tee $(VIEWS_WORK)/abstract_m7_cover.log
	grep -q "M7 obstruction at x 0.000 to 4.992.* of the reserved wire at x 0.016" $(VIEWS_WORK)/abstract_m7_cover.log
	! python3 $(VIEWS_SCRIPTS)/check_lef.py $(VIEWS_CASES)/abstract_west_m5.lef \
	  --tech-lef $(VIEWS_TECH_LEF) --grid $(VIEWS_GRID) | tee $(VIEWS_WORK)/abstract_west_m5.log
	grep -q "pin a_in on the west edge is on M5, expected M4" $(VIEWS_WORK)/abstract_west_m5.log
	@echo "views-check-bad: both bad abstracts failed as expected"

# -----------------------------------------------------------------------------
# M7 envelope and the release 1.0 abstract
# -----------------------------------------------------------------------------

# The envelope is committed. Rerun this only if the reference abstract changes.
views-envelope: $(VIEWS_REFERENCE)
	python3 $(VIEWS_SCRIPTS)/m7_envelope.py $< $(VIEWS_ENVELOPE)

# A wire on a reserved track of a copy of the database must stop the abstract.
views-envelope-bad: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_WORK)
	$(OPENROAD_PYTHON) $(VIEWS_CASES)/add_m7_wire.py $< op_in_valid 57.616 $(VIEWS_WORK)/stray_m7.odb 2>&1 \
	  | grep '^add_m7_wire:'
	rm -f $(VIEWS_WORK)/stray_m7.lef
	! $(OPENROAD_PYTHON) $(VIEWS_SCRIPTS)/abstract_lef.py $(VIEWS_WORK)/stray_m7.odb $(VIEWS_WORK)/stray_m7.lef \
	  --m7-envelope $(VIEWS_ENVELOPE) --grid $(VIEWS_GRID) > $(VIEWS_WORK)/stray_m7.log 2>&1
	cat $(VIEWS_WORK)/stray_m7.log
	grep -q "M7 shape of net op_in_valid at x 57.6 to 57.632.* outside the M7 envelope and blocks the reserved track at x 57.616" \
	  $(VIEWS_WORK)/stray_m7.log
	test ! -e $(VIEWS_WORK)/stray_m7.lef
	@echo "views-envelope-bad: the stray M7 wire stopped the abstract as expected"

# The NIC takes each release's abstract unchanged, so its outline, pins and
# M7 obstructions must equal those of release 1.0.
views-compare: $(VIEWS_LEF)
	python3 $(VIEWS_SCRIPTS)/compare_abstracts.py $(VIEWS_REFERENCE) $(VIEWS_LEF)
	python3 $(VIEWS_SCRIPTS)/compare_abstracts.py $(VIEWS_REFERENCE) $(VIEWS_COMMITTED)/lira_oct.lef

# The reference must equal itself, and a copy with op_in_valid one M4 track
# north and a truncated copy must fail.
views-compare-bad:
	@mkdir -p $(VIEWS_WORK)
	python3 $(VIEWS_SCRIPTS)/compare_abstracts.py $(VIEWS_REFERENCE) $(VIEWS_REFERENCE) > $(VIEWS_WORK)/compare_self.log
	grep -q '^PASS compare_abstracts' $(VIEWS_WORK)/compare_self.log
	python3 $(VIEWS_CASES)/move_pin.py $(VIEWS_REFERENCE) op_in_valid 0 0.048 $(VIEWS_WORK)/moved_pin.lef
	! python3 $(VIEWS_SCRIPTS)/compare_abstracts.py $(VIEWS_REFERENCE) $(VIEWS_WORK)/moved_pin.lef \
	  | tee $(VIEWS_WORK)/compare_moved_pin.log
	grep -q "^FAIL pins: 1 difference$$" $(VIEWS_WORK)/compare_moved_pin.log
	grep -q "pin op_in_valid: port M4 0 105.12 0.24 105.144, expected M4 0 105.072 0.24 105.096" \
	  $(VIEWS_WORK)/compare_moved_pin.log
	head -n 3000 $(VIEWS_REFERENCE) > $(VIEWS_WORK)/truncated.lef
	! python3 $(VIEWS_SCRIPTS)/compare_abstracts.py $(VIEWS_REFERENCE) $(VIEWS_WORK)/truncated.lef \
	  | tee $(VIEWS_WORK)/compare_truncated.log
	grep -q "^FAIL compare_abstracts: .*truncated.lef: ends inside" $(VIEWS_WORK)/compare_truncated.log
	@echo "views-compare-bad: the moved pin and the truncated abstract failed as expected"

# -----------------------------------------------------------------------------
# Liberty, one corner a session
# -----------------------------------------------------------------------------

$(VIEWS)/lira_oct.func_model.sdc: $(ROOT)/constraints/lira_oct.common.tcl $(VIEWS_SCRIPTS)/model_sdc.py
	@mkdir -p $(@D)
	python3 $(VIEWS_SCRIPTS)/model_sdc.py $< $@

$(VIEWS)/lira_oct_%.lib: $(VIEWS_ODB) $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/lira_oct.func_model.sdc \
                         $(VIEWS_SCRIPTS)/timing_model.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	LIRA_CORNER=$$(echo $* | tr a-z A-Z) PLATFORM_DIR=$(PLATFORM) NUM_CORES=$(NUM_CORES) \
	  LIRA_ODB=$(VIEWS_ODB) LIRA_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	  LIRA_SDC=$(VIEWS)/lira_oct.func_model.sdc LIRA_LIB=$@.tmp \
	  openroad -no_splash -exit $(VIEWS_SCRIPTS)/timing_model.tcl > $(VIEWS_WORK)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/timing_model_$*.log; exit 1; }
	grep '^worst slack\|^timing_model:' $(VIEWS_WORK)/timing_model_$*.log
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

$(VIEWS)/lira_oct_scan_chains.rst: $(VIEWS_ODB) $(VIEWS_REPORTS)/scan_chains.txt $(VIEWS_SCRIPTS)/scan_chains.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) $(VIEWS_SCRIPTS)/scan_chains.py $< $(VIEWS_REPORTS)/scan_chains.txt $@ 2>&1 \
	  | grep -v 'ORD-0039\|memory leak'

$(VIEWS)/lira_oct_integration.rst: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/integration_tables.py $(VIEWS_GRID)
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) $(VIEWS_SCRIPTS)/integration_tables.py $< $(VIEWS_GRID) "the database $(VIEWS_ODB)" $@ 2>&1 \
	  | grep -v 'ORD-0039\|memory leak'

# -----------------------------------------------------------------------------
# All views
# -----------------------------------------------------------------------------

views: $(addprefix $(VIEWS)/,$(VIEWS_FILES)) views-check
	cd $(VIEWS) && sha256sum $(VIEWS_FILES) > SHA256SUMS
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS) from $(VIEWS_RESULTS)"

# The abstract and the timing models that sign-off compares with the built ones
VIEWS_COMMIT_FILES := lira_oct.lef lira_oct_ss.lib lira_oct_tt.lib lira_oct_ff.lib

views-commit: $(addprefix $(VIEWS)/,$(VIEWS_COMMIT_FILES))
	python3 $(VIEWS_SCRIPTS)/compare_abstracts.py $(VIEWS_REFERENCE) $(VIEWS_LEF)
	cp $^ $(VIEWS_COMMITTED)/
	@echo "views-commit: $(VIEWS_COMMIT_FILES) copied from $(VIEWS) to $(VIEWS_COMMITTED)"

# -----------------------------------------------------------------------------
# Two copies on the NIC's grid
# -----------------------------------------------------------------------------

# $(call two_copies,CASE,ROUTER): the test top for one placement case, then
# its check, whose exit status is kept in check.status beside its log.
define two_copies
	@mkdir -p $(INTEGRATION_WORK)/$(1)
	LIRA_ROOT=$(ROOT) PLATFORM_DIR=$(PLATFORM) LIRA_LEF=$(VIEWS_LEF) LIRA_WORK=$(INTEGRATION_WORK)/$(1) \
	  NUM_CORES=$(NUM_CORES) LIRA_CASE=$(1) LIRA_ROUTER=$(2) \
	  openroad -no_splash -exit $(ROOT)/flow/integration/two_copies.tcl > $(INTEGRATION_WORK)/$(1)/two_copies.log 2>&1 \
	  || { tail -20 $(INTEGRATION_WORK)/$(1)/two_copies.log; exit 1; }
	grep '^two_copies:' $(INTEGRATION_WORK)/$(1)/two_copies.log
	status=0; $(OPENROAD_PYTHON) $(ROOT)/flow/integration/check_top.py $(INTEGRATION_WORK)/$(1)/nic_top.odb \
	  $(INTEGRATION_WORK)/$(1)/route_drc.rpt $(VIEWS_GRID) > $(INTEGRATION_WORK)/$(1)/check.raw 2>&1 || status=$$?; \
	  echo $$status > $(INTEGRATION_WORK)/$(1)/check.status
	grep -v 'ORD-0039\|memory leak' $(INTEGRATION_WORK)/$(1)/check.raw | tee $(INTEGRATION_WORK)/$(1)/check.log
endef

integration-check: $(VIEWS_LEF)
	$(call two_copies,good,$(INTEGRATION_ROUTER))
	test "$$(cat $(INTEGRATION_WORK)/good/check.status)" = 0
	grep -q '^PASS integration' $(INTEGRATION_WORK)/good/check.log

# A copy half a feed pitch east puts each rail on the other's feeds, and a
# mirrored copy puts its landings off the feeds. Both must fail.
integration-check-bad: $(VIEWS_LEF)
	$(call two_copies,half,$(INTEGRATION_ROUTER))
	test "$$(cat $(INTEGRATION_WORK)/half/check.status)" != 0
	grep -q "^FAIL integration" $(INTEGRATION_WORK)/half/check.log
	grep -q "VDD landing of copy_b .* touches the top's VSS feed" $(INTEGRATION_WORK)/half/check.log
	$(call two_copies,mirror,$(INTEGRATION_ROUTER))
	test "$$(cat $(INTEGRATION_WORK)/mirror/check.status)" != 0
	grep -q "^FAIL integration" $(INTEGRATION_WORK)/mirror/check.log
	grep -q "VDD landing of copy_b .* meets no VDD feed of the top" $(INTEGRATION_WORK)/mirror/check.log
	@echo "integration-check-bad: the half-pitch and the mirrored copy failed as expected"
