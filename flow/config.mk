# =============================================================================
# config.mk
# ORFS design configuration of lira_oct
# =============================================================================

LIRA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LIRA_ROOT

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------

export DESIGN_NAME     = lira_oct
export DESIGN_NICKNAME = lira_oct
export PLATFORM        = asap7
export PLATFORM_DIR    = $(LIRA_ROOT)/build/platform/asap7_7m

ifeq ($(wildcard $(PLATFORM_DIR)/.kit_sha256),)
  $(error The seven-metal platform is missing: run 'make platform' in $(LIRA_ROOT))
endif

# Sources come from design.json; before it exists, every file in rtl/.
LIRA_DESIGN_FILES := $(shell cd $(LIRA_ROOT) && test -f design.json && \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES ?= $(if $(strip $(LIRA_DESIGN_FILES)),\
  $(addprefix $(LIRA_ROOT)/,$(LIRA_DESIGN_FILES)),$(sort $(wildcard $(LIRA_ROOT)/rtl/*.sv)))

# The flow reads a copy of the SDC from its results folder, so the constraint
# files are found through LIRA_ROOT and the post-CTS hook reads LIRA_FLOW_SDC.
export SDC_FILE      = $(LIRA_ROOT)/constraints/lira_oct.flow.sdc
export LIRA_FLOW_SDC = $(SDC_FILE)

export NUM_CORES ?= 8

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

LIRA_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

export ADDITIONAL_LEFS = $(foreach macro,$(LIRA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LIRA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfiles have no layout.
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# DONT_USE_CELLS is set by the platform and must be given on make's command
# line (see the project's Makefile), where DFFHQx4 is added to it.

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan, pins and power grid
# -----------------------------------------------------------------------------

include $(LIRA_ROOT)/flow/floorplan.mk

# -----------------------------------------------------------------------------
# Stage hooks
# -----------------------------------------------------------------------------

# Every stage estimates clock wires on M5.
export LAYER_PARASITICS_FILE = $(LIRA_ROOT)/flow/hooks/set_rc.tcl

# Scan flops replace the plain ones before the floorplan's timing repair, and
# the chains are stitched once global placement has put the flops in place.
export PRE_FLOORPLAN_TCL     = $(LIRA_ROOT)/flow/scan/swap_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(LIRA_ROOT)/flow/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LIRA_ROOT)/flow/hooks/post_detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(LIRA_ROOT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(LIRA_ROOT)/flow/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps and percent over the flow's own view. The hold margin buys
# buffers and not sign-off slack: the views before routing read the worst
# hold paths up to 22 ps better than sign-off (Correlation 1.0), so 20 ps
# gave +1.0 ps at FF in run 07. At 10 ps the CTS repair of run 09 added
# 3,114 hold buffers against 7,091 at 20 ps (run 08), and the ECO closes hold
# on the extracted view, which agrees with sign-off.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS   ?= 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals stay off M7, which holds the power grid and the host buses'
# reserved tracks, so the abstract keeps release 1.0's M7 obstructions.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Clock routes are checked against the CTS estimates before the repair at
# global route, which the hook then runs.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(LIRA_ROOT)/flow/hooks/post_global_route.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(LIRA_ROOT)/flow/hooks/post_final_report.tcl
