# =============================================================================
# clock_routes.tcl
# Clock-net route lengths against CTS estimates
# =============================================================================

# The estimate is the Steiner length of the net as estimate_parasitics
# -placement builds it, which is what the CTS stage times the tree with. No
# Tcl command returns that length, so it is taken back from the net's
# estimated wire capacitance over the clock wire capacitance per unit length
# (set_rc.tcl gives both directions the M5 value). On release 1.2 it matches
# the pin box of every two-pin clock net within 0.03 um. It is kept on the
# net as an odb double property, so that the global-route stage finds it in
# 4_cts.odb.
set ::lira_estimate_property lira_cts_estimate_um

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# Nets of sig type CLOCK driven by a cell output or by one of the clock ports
proc lira_clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
                break
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {clk_core clk_ring} && [$bterm getIoType] eq "INPUT"} {
                set driven 1
            }
        }
        if {$driven} {
            lappend nets $net
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Record at CTS
# -----------------------------------------------------------------------------

proc lira_record_clock_estimates {} {
    set block [ord::get_db_block]

    estimate_parasitics -placement
    set scene [sta::cmd_scene]
    set cap_per_meter [est::wire_clk_capacitance $scene]
    if {!($cap_per_meter > 0)} {
        error "clock_routes: clock wire capacitance is $cap_per_meter F/m, no estimate can be derived"
    }

    set clock_nets [dict create]
    foreach net [lira_clock_nets $block] {
        dict set clock_nets [$net getName] $net
    }
    if {![dict size $clock_nets]} {
        error "clock_routes: no clock net found to record"
    }

    set recorded 0
    set total_um 0.0
    foreach sta_net [get_nets *] {
        set net [sta::sta_to_db_net $sta_net]
        if {![dict exists $clock_nets [$net getName]]} {
            continue
        }
        set length_um [expr {[$sta_net wire_capacitance $scene max] / $cap_per_meter * 1e6}]
        set property [odb::dbDoubleProperty_find $net $::lira_estimate_property]
        if {$property eq "NULL"} {
            odb::dbDoubleProperty_create $net $::lira_estimate_property $length_um
        } else {
            $property setValue $length_um
        }
        set total_um [expr {$total_um + $length_um}]
        incr recorded
    }
    if {$recorded != [dict size $clock_nets]} {
        error "clock_routes: recorded $recorded of [dict size $clock_nets] clock nets"
    }
    puts [format "clock_routes: recorded the Steiner estimate of %d clock nets, %.1f um in all" \
              $recorded $total_um]
}

# -----------------------------------------------------------------------------
# Check after global route
# -----------------------------------------------------------------------------

# A net fails when its route exceeds both the factor times its estimate and
# its estimate plus the floor. The release 1.2 base, its 4_cts.odb
# routed again (1,167 clock nets, the same lengths as its own 5_1_grt.odb),
# gave ratios of 16.9 at most, 2.19 at the 99th percentile and 1.20 at the
# median. The large ratios are on nets of a few um, which the floor keeps
# out. Over a 60 um excess the largest ratio was 1.58 (113.6 um estimated,
# 179.5 um routed), and over a ratio of 2.0 the largest excess was 41.4 um
# (35.2 um estimated, 76.6 um routed). The mid-level net that was routed
# 182 um over a 64 um pin box fails for any estimate under 91 um.
set ::lira_route_factor   2.0
set ::lira_route_floor_um 60.0

proc lira_check_clock_routes {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]

    # grt::have_routes must come first: it ties the router to the block and
    # loads the guides, and route_layer_lengths crashes in a fresh session
    # without it.
    if {![grt::have_routes]} {
        error "clock_routes: the database holds no global route"
    }

    set routing_layers {}
    foreach layer [$tech getLayers] {
        lappend routing_layers [expr {[$layer getType] eq "ROUTING"}]
    }

    # Per net: name, estimate, routed length, ratio
    set rows {}
    set missing {}
    set failing {}
    foreach net [lira_clock_nets $block] {
        set property [odb::dbDoubleProperty_find $net $::lira_estimate_property]
        if {$property eq "NULL"} {
            lappend missing [$net getName]
            continue
        }
        set estimate [$property getValue]
        set routed 0
        foreach is_routing $routing_layers length [grt::route_layer_lengths $net] {
            if {$is_routing} {
                incr routed $length
            }
        }
        set routed [expr {double($routed) / $units}]
        set ratio [expr {$routed / max($estimate, 1.0 / $units)}]
        set row [list [$net getName] $estimate $routed $ratio]
        lappend rows $row
        if {$ratio > $::lira_route_factor && $routed > $estimate + $::lira_route_floor_um} {
            lappend failing $row
        }
    }

    # Report
    set count [llength $rows]
    set report_file [file join $::env(REPORTS_DIR) clock_routes.rpt]
    set report [open $report_file w]
    puts $report "Clock-net routes against CTS Steiner estimates"
    puts $report [format "Limit: routed > %.2f x estimate and routed > estimate + %.1f um" \
                      $::lira_route_factor $::lira_route_floor_um]
    puts $report [format "Clock nets checked: %d, without estimate: %d, over the limit: %d" \
                      $count [llength $missing] [llength $failing]]
    if {$count} {
        set ratios [lsort -real [lmap row $rows {lindex $row 3}]]
        set p99 [lindex $ratios [expr {int(ceil(0.99 * $count)) - 1}]]
        set median [lindex $ratios [expr {$count / 2}]]
        puts $report [format "Ratio: max %.3f, 99th percentile %.3f, median %.3f" \
                          [lindex $ratios end] $p99 $median]
    }
    set line [string repeat - 115]
    set heading [format "%-66s %9s %10s %9s %7s  %s" Net "Est (um)" "Route (um)" "Over (um)" Ratio Verdict]
    if {[llength $failing]} {
        puts $report "\nNets over the limit"
        puts $report $heading
        puts $report $line
        foreach row [lsort -real -decreasing -index 3 $failing] {
            lassign $row name estimate routed ratio
            puts $report [format "%-66s %9.1f %10.1f %9.1f %7.2f  FAIL" \
                              $name $estimate $routed [expr {$routed - $estimate}] $ratio]
        }
    }
    puts $report "\nWorst 20 ratios"
    puts $report $heading
    puts $report $line
    foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 19] {
        lassign $row name estimate routed ratio
        set verdict [expr {$row in $failing ? "FAIL" : "ok"}]
        puts $report [format "%-66s %9.1f %10.1f %9.1f %7.2f  %s" \
                          $name $estimate $routed [expr {$routed - $estimate}] $ratio $verdict]
    }
    foreach name $missing {
        puts $report "$name: no recorded estimate"
    }
    close $report

    # Verdict
    set problems {}
    if {$count == 0 && [llength $missing]} {
        lappend problems "no clock net carries a recorded estimate, so the CTS hook did not record them"
    } elseif {$count == 0} {
        lappend problems "no clock net found"
    } else {
        foreach name $missing {
            puts "clock_routes: FAIL $name has no recorded estimate"
            lappend problems "$name has no recorded estimate"
        }
    }
    foreach row $failing {
        lassign $row name estimate routed ratio
        puts [format "clock_routes: FAIL %s routed %.1f um for an estimate of %.1f um (%.2f x)" \
                  $name $routed $estimate $ratio]
        lappend problems [format "%s routed %.1f um, estimate %.1f um" $name $routed $estimate]
    }
    if {[llength $problems]} {
        error "clock_routes: [join $problems {, }] (see $report_file)"
    }
    puts "clock_routes: PASS $count clock nets within the limit (see $report_file)"
}
