# =============================================================================
# lira_oct.flow.sdc
# Implementation-flow constraints of lira_oct
# =============================================================================

# The flow times functional periods with scan_en and test_mode left free, so
# that shift paths get hold repair too. It reads a copy of this file from its
# results folder and finds the shared part through LIRA_ROOT.
set lira_mode flow
source [file join $::env(LIRA_ROOT) constraints lira_oct.common.tcl]

# Fanout limit for the flow's repair only; sign-off reads no fanout limit.
# Runs 13 and 14 left one net of pipe 0's window with 72 loads and 140 um of
# wire, 105 um of it on M2 and M3, at 338 ps of slew against the 320 ps limit
# at every corner. Global routing estimated it at 234 ps, under the flow's
# target of 256 ps, while the other nets near the limit read 1.1 to 1.3 times
# their estimate after extraction and this one 1.45 to 1.53 times. Splitting
# nets above 48 loads shortens such trunks before routing (150 nets in run 14).
set_max_fanout 48 [current_design]
