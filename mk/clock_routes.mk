# =============================================================================
# clock_routes.mk
# Clock-net route check and its failing case
# =============================================================================

CLOCK_ROUTES_TCL := $(ROOT)/flow/hooks/clock_routes.tcl

.PHONY: check-clock-routes check-clock-routes-bad

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

LIRA_ODB         ?= $(ORFS_RESULTS)/5_1_grt.odb
CLOCK_ROUTES_DIR := $(BUILD_DIR)/clock_routes

# The guides are read from the database, and a database without them fails.
check-clock-routes:
	@mkdir -p $(CLOCK_ROUTES_DIR)
	@test -f $(LIRA_ODB) || { echo "check-clock-routes: no database $(LIRA_ODB)"; exit 1; }
	printf '%s\n' 'read_db $(LIRA_ODB)' 'source $(CLOCK_ROUTES_TCL)' 'lira_check_clock_routes' \
	  > $(CLOCK_ROUTES_DIR)/check.tcl
	REPORTS_DIR=$(CLOCK_ROUTES_DIR) openroad -no_splash -threads $(NUM_CORES) -exit $(CLOCK_ROUTES_DIR)/check.tcl \
	  | tee $(CLOCK_ROUTES_DIR)/check.log

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------

# The routing layers repeat those of flow/config.mk.
CLOCK_ROUTES_BAD    := $(BUILD_DIR)/clock_routes_bad
CLOCK_ROUTES_CASE   := $(ROOT)/tests/cases/clock_routes_moved_leaf.tcl
CLOCK_ROUTES_LAYERS := MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6

# One leaf buffer of the CTS database is moved 100 um and the copy is routed
# in a session of its own. The check must fail and name the buffer's net.
# The flow's pin_access is left out to save five minutes at four threads, so
# the other routes can differ slightly from the flow's.
check-clock-routes-bad:
	@mkdir -p $(CLOCK_ROUTES_BAD)
	LIRA_ODB=$(ORFS_RESULTS)/4_cts.odb LIRA_BAD_ODB=$(CLOCK_ROUTES_BAD)/moved_leaf.odb \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(CLOCK_ROUTES_CASE) | tee $(CLOCK_ROUTES_BAD)/moved_leaf.log
	printf '%s\n' 'read_db $(CLOCK_ROUTES_BAD)/moved_leaf.odb' 'source $(PLATFORM)/fastroute.tcl' \
	  'global_route -congestion_report_file $(CLOCK_ROUTES_BAD)/congestion.rpt -congestion_iterations 30 -congestion_report_iter_step 5 -verbose' \
	  'source $(CLOCK_ROUTES_TCL)' 'lira_check_clock_routes' > $(CLOCK_ROUTES_BAD)/route_check.tcl
	! $(CLOCK_ROUTES_LAYERS) REPORTS_DIR=$(CLOCK_ROUTES_BAD) \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(CLOCK_ROUTES_BAD)/route_check.tcl \
	  | tee $(CLOCK_ROUTES_BAD)/route_check.log
	net=$$(sed -n 's/^clock_routes_moved_leaf: moved .*, net //p' $(CLOCK_ROUTES_BAD)/moved_leaf.log); \
	test -n "$$net"; \
	grep -F "clock_routes: FAIL $$net routed" $(CLOCK_ROUTES_BAD)/route_check.log
	@echo "check-clock-routes-bad: the check failed on the moved leaf net"
