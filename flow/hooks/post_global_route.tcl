# =============================================================================
# post_global_route.tcl
# Clock-route check, then the stock repair at global route
# =============================================================================

# The configuration sets SKIP_INCREMENTAL_REPAIR = 1, so the stage routes
# without repair and this hook repairs after the check, in the stock order.
# ORFS sources the hook inside a procedure, so globals are named with ::.

# -----------------------------------------------------------------------------
# Clock routes
# -----------------------------------------------------------------------------

source $::env(LIRA_ROOT)/flow/hooks/clock_routes.tcl
lira_check_clock_routes

# -----------------------------------------------------------------------------
# Clock nets routed far over their estimate
# -----------------------------------------------------------------------------

source $::env(LIRA_ROOT)/flow/hooks/clock_split.tcl
lira_split_routed_clock_nets

# -----------------------------------------------------------------------------
# Repair design
# -----------------------------------------------------------------------------

set res_aware {}
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# -----------------------------------------------------------------------------
# Repair timing
# -----------------------------------------------------------------------------

# The stage bars the fractional-drive cells again, so the hold buffers are
# released as in the clock-tree stage. Barred, the repair of run 40 used
# 1,202 BUFx2, most of them one of two or three on a path.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Guides
# -----------------------------------------------------------------------------

# The detailed router reads the guides from the database, so this file is for
# the guide viewer alone. The stage wrote it before the repair, and it is
# written again so that it matches 5_1_grt.odb.
write_guides $::env(RESULTS_DIR)/route.guide
