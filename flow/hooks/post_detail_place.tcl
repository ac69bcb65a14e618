# =============================================================================
# post_detail_place.tcl
# Checks on the legalized placement
# =============================================================================

source $::env(LIRA_ROOT)/flow/spares/fix_spares.tcl

source $::env(LIRA_ROOT)/flow/hooks/checks.tcl
lira_check_constraints detail_place
lira_check_macros      detail_place
lira_check_supplies    detail_place
lira_check_placement   detail_place
