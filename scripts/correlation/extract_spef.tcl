# =============================================================================
# extract_spef.tcl
# Routed extraction of a database with a chosen rule file
# =============================================================================
# Usage: LIRA_CORR_ODB=6_final.odb LIRA_CORR_RULES=rcx_patterns.rules
#        LIRA_CORR_SPEF_OUT=out.spef openroad -threads 3 -no_splash -exit extract_spef.tcl

read_db $::env(LIRA_CORR_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LIRA_CORR_RULES)
write_spef $::env(LIRA_CORR_SPEF_OUT)
