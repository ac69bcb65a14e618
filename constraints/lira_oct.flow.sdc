# =============================================================================
# lira_oct.flow.sdc
# Implementation-flow constraints of lira_oct
# =============================================================================

# The flow times functional periods with scan_en and test_mode left free, so
# that shift paths get hold repair too. It reads a copy of this file from its
# results folder and finds the shared part through LIRA_ROOT.
set lira_mode flow
source [file join $::env(LIRA_ROOT) constraints lira_oct.common.tcl]
