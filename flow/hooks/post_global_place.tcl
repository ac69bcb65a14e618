# =============================================================================
# post_global_place.tcl
# Scan stitching and checks after global placement
# =============================================================================

source $::env(LIRA_ROOT)/flow/scan/stitch_chains.tcl
source $::env(LIRA_ROOT)/flow/spares/insert_spares.tcl

source $::env(LIRA_ROOT)/flow/hooks/checks.tcl
lira_check_constraints global_place
lira_check_macros      global_place
lira_check_supplies    global_place
