# =============================================================================
# report_metal_paths.tcl
# Worst setup, hold and slew through the nets of a metal-only change
# =============================================================================

# Environment: LIRA_ROOT, PLATFORM_DIR, LIRA_ODB, LIRA_SPEF_DIR (SS.spef,
# TT.spef, FF.spef as sign-off extracts them), LIRA_PATCH, LIRA_REPORT.

proc fail {message} {
    puts "report_metal_paths: FAIL $message"
    exit 1
}

source $::env(LIRA_PATCH)
set new_nets [lsort -unique [lmap gate $eco_gates { lindex $gate 1 }]]
if {![llength $new_nets]} {
    fail "no new net in $::env(LIRA_PATCH)"
}

set report [open $::env(LIRA_REPORT) w]
puts $report [format "%-6s %-4s %12s %12s %12s  %s" Mode Corner "Setup (ps)" "Hold (ps)" "Slew (ps)" "Worst slew pin"]
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        # One session a corner, as sign-off times them
        set script [file join [file dirname $::env(LIRA_REPORT)] clear_paths_${mode}_${corner}.tcl]
        set out [open $script w]
        puts $out "suppress_message STA 1212"
        foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*] {
            if {[string match *250407* $lib]} { continue }
            puts $out [list read_liberty $lib]
        }
        foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
            puts $out [list read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib]
        }
        puts $out [list read_db $::env(LIRA_ODB)]
        puts $out [list read_spef $::env(LIRA_SPEF_DIR)/$corner.spef]
        puts $out "set ::clock_tree_built 1"
        puts $out [list read_sdc $::env(LIRA_ROOT)/constraints/lira_oct.$mode.sdc]
        puts $out [list set nets $new_nets]
        puts $out {
set setup 1e9
set hold 1e9
set slew 0
set slew_pin none
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} { puts "MISSING $name"; continue }
    foreach path [find_timing_paths -through $net -path_delay max -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -through $net -path_delay min -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    foreach pin [get_pins -of_objects $net] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value; set slew_pin [get_full_name $pin] }
    }
}
puts [format "RESULT %.1f %.1f %.1f %s" $setup $hold $slew $slew_pin]
}
        close $out
        set log [exec openroad -no_splash -no_init -exit $script 2>@1]
        if {[regexp -line {^MISSING (\S+)} $log -> missing]} {
            fail "net $missing not in $::env(LIRA_ODB)"
        }
        if {![regexp -line {^RESULT (\S+) (\S+) (\S+) (\S+)$} $log -> setup hold slew pin]} {
            fail "no result for $mode $corner:\n[string range $log end-2000 end]"
        }
        puts $report [format "%-6s %-4s %12s %12s %12s  %s" $mode $corner $setup $hold $slew $pin]
    }
}
close $report
puts "report_metal_paths: [llength $new_nets] nets, report in $::env(LIRA_REPORT)"
