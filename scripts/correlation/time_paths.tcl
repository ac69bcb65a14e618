# =============================================================================
# time_paths.tcl
# Times sign-off's worst paths in one flow stage's view
# =============================================================================
# Usage: LIRA_CORR_STAGE=cts|grt|final|eco LIRA_CORR_PATHS=paths.tsv
#        LIRA_CORR_OUT=folder openroad -threads 3 -no_splash -exit time_paths.tcl

proc option {name default} {
    if {[info exists ::env(LIRA_CORR_$name)] && $::env(LIRA_CORR_$name) ne ""} {
        return $::env(LIRA_CORR_$name)
    }
    return $default
}

set root      [option ROOT [file normalize [file join [file dirname [info script]] .. ..]]]
set run       [option RUN [file join $root build]]
set results   $run/lira_oct/orfs/results/asap7/lira_oct
set platform  $run/platform/asap7_7m
set stage     $::env(LIRA_CORR_STAGE)
set out       $::env(LIRA_CORR_OUT)
set macros    {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set ::env(LIRA_ROOT)    $root
set ::env(PLATFORM_DIR) $platform
file mkdir $out

# -----------------------------------------------------------------------------
# Stage recipes
# -----------------------------------------------------------------------------

# Each recipe loads what the stage's own session loads before it repairs or
# reports: the database, the SDC that load_design reads, the hook's second
# read_sdc and the parasitics.
switch $stage {
    cts {
        set odb        $results/base/4_cts.odb
        set first_sdc  $results/base/3_place.sdc
        set hook_sdc   [list $root/constraints/lira_oct.flow.sdc]
        set parasitics placement
    }
    grt {
        set odb        $results/base/5_1_grt.odb
        set first_sdc  $results/base/4_cts.sdc
        set hook_sdc   {}
        set parasitics global_routing
    }
    final {
        set odb        $results/base/6_final.odb
        set first_sdc  $results/base/6_1_fill.sdc
        set hook_sdc   [list $root/constraints/lira_oct.flow.sdc]
        set parasitics $results/base/6_final.spef
    }
    eco {
        set odb        $results/base/6_final.odb
        set first_sdc  {}
        set hook_sdc   [list $root/constraints/lira_oct.func.sdc]
        set parasitics $results/base/6_final.spef
    }
    default {
        error "time_paths: unknown stage $stage"
    }
}
# Each override removes one difference between the stage and sign-off.
set odb        [option ODB $odb]
set corners    [option CORNERS {slow fast}]
set parasitics [option SPEF $parasitics]
if {[info exists ::env(LIRA_CORR_SDC)]} {
    set first_sdc {}
    set hook_sdc  $::env(LIRA_CORR_SDC)
}
set seq_folder [option SEQ ""]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The flow and the ECO read LVT, RVT and SLVT of every group at SS for slow
# and FF for fast, as the flow's own logs list them.
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    set flavour [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2201*.lib* \
                                         $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2111*.lib*]] 0]
            if {$group eq "SEQ" && $seq_folder ne ""} {
                set lib $seq_folder/[file tail $lib]
            }
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

read_db $odb
if {$first_sdc ne ""} {
    read_sdc $first_sdc
}
source $root/flow/hooks/set_rc.tcl
set_propagated_clock [all_clocks]

# The ECO reads the SDC ahead of the SPEF; the final report reads the SPEF
# once for all corners (stock script), then once per corner in its hook.
proc read_parasitics {parasitics corners stage} {
    switch $parasitics {
        placement      { estimate_parasitics -placement }
        global_routing {
            # Guides read back carry no parasitics, so the block is routed
            # again with the stage's own arguments.
            pin_access
            global_route -congestion_iterations 30 -congestion_report_iter_step 5
            estimate_parasitics -global_routing
        }
        default {
            if {$stage eq "final"} {
                read_spef $parasitics
            }
            foreach corner $corners {
                read_spef -corner $corner $parasitics
            }
        }
    }
}
set spef_first [expr {$stage ne "eco" || [option SPEF_FIRST 0]}]
if {$spef_first} {
    read_parasitics $parasitics $corners $stage
}
set ::clock_tree_built 1
foreach sdc $hook_sdc {
    read_sdc $sdc
}
if {!$spef_first} {
    read_parasitics $parasitics $corners $stage
}
set derate [option DERATE ""]
if {$derate ne ""} {
    lassign $derate early late
    set_timing_derate -early $early
    set_timing_derate -late  $late
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
write_sdc -no_timestamp $out/session.sdc
set_cmd_units -time ns -capacitance fF
set log [open $out/session.txt w]
puts $log "stage\t$stage"
puts $log "odb\t$odb"
puts $log "corners\t$corners"
puts $log "first_sdc\t$first_sdc"
puts $log "hook_sdc\t$hook_sdc"
puts $log "parasitics\t$parasitics"
puts $log "seq\t$seq_folder"
puts $log "derate\t$derate"
puts $log "spef_first\t$spef_first"
foreach line [split [string trim $annotation] \n] {
    puts $log "annotation\t[string trim $line]"
}
foreach corner $corners {
    foreach side {max min} {
        set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
        puts $log "worst_${side}_$corner\t[format %.2f [expr {[$worst slack] * 1e12}]]"
    }
}
close $log
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 4 > $out/worst_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 4 > $out/worst_setup_$corner.rpt
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# A startpoint is a register or macro output or an input port. The search
# goes from its instance through that pin, so a macro's other outputs and a
# register's other output stay out.
proc start_arguments {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set port [sta::find_port [sta::top_instance] $name]
        if {$port eq "NULL" || $port eq ""} {
            return {}
        }
        return [list -from [get_ports $name]]
    }
    return [list -from [$pin instance] -through $pin]
}

set paths [open $::env(LIRA_CORR_PATHS)]
set table [open $out/paths.rpt w]
set missing 0
gets $paths header
while {[gets $paths line] >= 0} {
    lassign [split $line \t] set mode corner side rank slack endpoint startpoint
    set scene [dict get {SS slow FF fast TT typical} $corner]
    if {$scene ni $corners} {
        continue
    }
    set from [start_arguments $startpoint]
    set to   [sta::find_pin $endpoint]
    if {![llength $from] || $to eq "NULL" || $to eq ""} {
        puts $table "PATH $set $rank missing $startpoint -> $endpoint"
        incr missing
        continue
    }
    puts $table "PATH $set $rank $startpoint -> $endpoint"
    set delay [dict get {hold min setup max} $side]
    sta::redirect_string_begin
    report_checks {*}$from -to $to -path_delay $delay -scenes $scene \
        -format full_clock_expanded -fields {slew cap input_pin} -digits 4
    set text [sta::redirect_string_end]
    if {![string match "*slack*" $text]} {
        puts $table "PATH $set $rank untimed"
        incr missing
    }
    puts $table $text
}
close $paths
close $table
if {$missing} {
    error "time_paths: $stage: $missing paths missing or untimed, see $out/paths.rpt"
}
puts "time_paths: $stage done, every path timed"

# The resizer's own hold view, read from the first lines of a repair that is
# allowed almost no buffers. The session's database is never written.
if {[option REPAIR_PROBE 0]} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
    set margin [sta::time_sta_ui 20e-12]
    catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 0.01 -verbose} message
    puts "time_paths: repair probe: $message"
}
