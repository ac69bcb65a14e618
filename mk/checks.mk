# =============================================================================
# checks.mk
# Project sign-off scripts run against the final build
# =============================================================================

CHECKS_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME        ?= /opt/orfs/flow
PYTHON_EXE       ?= python3

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

CHECKS_RESULTS   ?= $(CHECKS_ROOT)/build/flow/results/asap7/lira_oct/base
CHECKS_REPORTS   ?= $(CHECKS_ROOT)/build/flow/reports/asap7/lira_oct/base
CHECKS_FINAL_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_FINAL_GDS ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_FINAL_V   ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_START_ODB ?= $(CHECKS_RESULTS)/3_3_place_gp.odb
CHECKS_CHAINS    ?= $(CHECKS_REPORTS)/scan_chains.txt
CHECKS_USED_SPARES ?=
CHECKS_FLOORPLAN ?= $(CHECKS_ROOT)/flow/floorplan.mk
CHECKS_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECKS_TECH_LEF  ?= $(CHECKS_ROOT)/build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef
CHECKS_RTL_LIST  := $(shell cd $(CHECKS_ROOT) && test -f design.json && \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_RTL       ?= $(if $(strip $(CHECKS_RTL_LIST)),$(addprefix $(CHECKS_ROOT)/,$(CHECKS_RTL_LIST)),\
  $(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))
CHECKS_MODELS    ?= $(sort $(wildcard $(CHECKS_ROOT)/sim/macros/*.sv))
CHECKS_WORK      ?= $(CHECKS_ROOT)/build/checks/final

CHECKS_SCRIPTS   := $(CHECKS_ROOT)/scripts/checks

# -----------------------------------------------------------------------------
# One target per script
# -----------------------------------------------------------------------------

OWN_CHECKS := check-slvt check-cell-count check-utilization check-reserved-odb \
              check-reserved-gds check-upper-layers check-scan-shift check-reset-x \
              check-spare-grid

.PHONY: own-checks $(OWN_CHECKS)

CHECK_COMMAND.check-slvt         = python3 $(CHECKS_SCRIPTS)/slvt_share.py $(CHECKS_FINAL_V)
CHECK_COMMAND.check-cell-count   = python3 $(CHECKS_SCRIPTS)/cell_count.py $(CHECKS_FINAL_ODB)
CHECK_COMMAND.check-utilization  = python3 $(CHECKS_SCRIPTS)/utilization.py --floorplan $(CHECKS_FLOORPLAN) \
                                     --start $(CHECKS_START_ODB) --final $(CHECKS_FINAL_ODB)
CHECK_COMMAND.check-reserved-odb = python3 $(CHECKS_SCRIPTS)/reserved_tracks_odb.py $(CHECKS_FINAL_ODB)
CHECK_COMMAND.check-reserved-gds = $(PYTHON_EXE) $(CHECKS_SCRIPTS)/reserved_tracks_gds.py $(CHECKS_FINAL_GDS) \
                                     --layer-map $(CHECKS_LAYER_MAP) --tech-lef $(CHECKS_TECH_LEF)
CHECK_COMMAND.check-upper-layers = $(PYTHON_EXE) $(CHECKS_SCRIPTS)/upper_layers_gds.py $(CHECKS_FINAL_GDS) \
                                     --layer-map $(CHECKS_LAYER_MAP)
CHECK_COMMAND.check-scan-shift   = python3 $(CHECKS_SCRIPTS)/scan_shift.py $(CHECKS_FINAL_V) --chains $(CHECKS_CHAINS) \
                                     --models $(CHECKS_MODELS) --work $(CHECKS_WORK)/scan_shift
CHECK_COMMAND.check-reset-x      = python3 $(CHECKS_SCRIPTS)/reset_x.py $(CHECKS_RTL) $(CHECKS_MODELS) \
                                     --work $(CHECKS_WORK)/reset_x
CHECK_COMMAND.check-spare-grid   = python3 $(CHECKS_SCRIPTS)/spare_grid.py $(CHECKS_FINAL_ODB) \
                                     $(if $(strip $(CHECKS_USED_SPARES)),--used $(CHECKS_USED_SPARES))

$(OWN_CHECKS):
	$(CHECK_COMMAND.$@)

# -----------------------------------------------------------------------------
# All of them
# -----------------------------------------------------------------------------

# Every script runs even after a failure, so one run gives every verdict. The
# scripts run here directly, not through make, so that their own exit status
# and verdict line tell a missed figure from a check that could not run.
CHECKS_PENDING ?= $(CHECKS_ROOT)/signoff/pending

CHECKS_LOGS    ?= $(CHECKS_WORK)/logs

own-checks:
	@mkdir -p $(CHECKS_LOGS); results=""; \
	$(foreach check,$(OWN_CHECKS),echo "== $(check)"; status=0; \
	  $(CHECK_COMMAND.$(check)) > $(CHECKS_LOGS)/$(check).log 2>&1 || status=$$?; \
	  cat $(CHECKS_LOGS)/$(check).log; results="$$results $(check)=$$status"; ) \
	echo "== own-checks"; \
	python3 $(CHECKS_SCRIPTS)/listed_misses.py --pending $(CHECKS_PENDING) --logs $(CHECKS_LOGS) $$results

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Hold-buffer classes at FF: of the final database on its SPEF, or, with
# HOLD_ODB set to a CTS or global-route database, on the flow's estimate
CHECKS_PLATFORM := $(CHECKS_ROOT)/build/platform/asap7_7m
CHECKS_FF_LIBS  = $(foreach lib,$(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_*.lib*)),\
                    $(if $(findstring 250407,$(lib)),,$(lib))) \
                  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,\
                    $(CHECKS_PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: report-hold-buffers
HOLD_ODB ?= $(CHECKS_FINAL_ODB)
HOLD_PARASITICS = $(if $(findstring 4_cts,$(notdir $(HOLD_ODB))),--parasitics placement,\
                    $(if $(findstring 5_1_grt,$(notdir $(HOLD_ODB))),--parasitics global_routing,\
                      --spef $(HOLD_ODB:.odb=.spef)))
HOLD_REPORT ?= $(CHECKS_WORK)/hold_buffers.rst

report-hold-buffers:
	@mkdir -p $(dir $(HOLD_REPORT))
	PLATFORM_DIR=$(CHECKS_PLATFORM) python3 $(CHECKS_ROOT)/scripts/hold_buffers.py $(HOLD_ODB) --format rst --threads 2 \
	  $(foreach lib,$(CHECKS_FF_LIBS),--liberty $(lib)) $(HOLD_PARASITICS) \
	  --rc $(CHECKS_ROOT)/flow/hooks/set_rc.tcl \
	  --sdc $(CHECKS_ROOT)/constraints/lira_oct.func.sdc | tee $(HOLD_REPORT)
