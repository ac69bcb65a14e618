# =============================================================================
# route_rules.tcl
# Clock-net routing rules around a detailed route of a routed database
# =============================================================================

# CTS gives 224 clock nets a non-default rule, CTS_NDR_0 to CTS_NDR_108
# (run 42). The first detailed route leaves them clean, but a router that
# reads the routed database again finds Metal Spacing between their wires
# and the VDD and VSS rails on M1 and M2 and reroutes them: 1,017 of the 1,023
# violations that stopped run 47's metal-only route, and the 224 clock nets
# among the ECO's wire changes outside its lists (run 43). With no edit at
# all, the router's first pass over run 42's 5_2_route.odb had 386
# violations at 70% of the die, and none with the rules taken off; both
# probes then stopped on DRT-1231 at one pin, which the sessions below
# handle by rerouting that net.
#
# A net that the edit leaves alone keeps its wires, so its rule is taken off
# for the route and put back after it; the rule stays on every net that the
# edit changes. Sourced by flow/eco/eco_fix.tcl and eco/metal_eco.tcl.

# Takes the rule off every net with one that is not in the dict keep (name ->
# net), and returns the list {net rule ...} to put back.
proc lira_release_route_rules {block keep} {
    set released {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $keep [$net getName]]} {
            continue
        }
        lappend released $net $rule
        $net setNonDefaultRule NULL
    }
    puts "route_rules: rule taken off [expr {[llength $released] / 2}] untouched nets for the route"
    return $released
}

proc lira_restore_route_rules {released} {
    foreach {net rule} $released {
        $net setNonDefaultRule $rule
    }
    puts "route_rules: rule put back on [expr {[llength $released] / 2}] nets"
}
