# =============================================================================
# clock_split.tcl
# Clock nets whose routed wire delay runs far over the placement estimate
# =============================================================================

# The tree is built and balanced on the placement estimate, a Steiner tree
# with the clock wire RC. Around the window SRAMs of pipe 0, the global
# router joined some branch nets of 130 to 160 um in long serial runs, and
# their wire delay at FF rose from 34 to 83 ps (run 42): the window's w_clk
# and y_clk registers came 34 ps later than after CTS, against 17 ps for the
# rest of the die, and about 250 of the 610 hold buffers of the global-route
# stage sat between the window's x_clk, y_clk and w_clk registers. A net whose
# routed wire delay runs more than lira_split_net_ps over its estimate to any
# load is split: the loads more than lira_split_load_ps over their estimate
# move to a new buffer at their centroid, so that neither net carries the
# other's wire. The split is made before the repair at global route, which
# then sees the corrected tree. The estimates are recorded on each net at the
# end of the clock-tree stage (post_cts.tcl), on that stage's own placement
# estimate. On run 42's CTS database the split took 7 nets of the two window
# trees, and the global-route stage ended with 1,831 hold buffers against
# 2,082 (run 50).

set ::lira_split_net_ps  15.0
set ::lira_split_load_ps 10.0
set ::lira_split_master  BUFx16f_ASAP7_75t_L
set ::lira_split_property lira_cts_wire_ps

# Wire delay at FF (the min arrival over the corners) from the driver of each
# clock net between tree cells to each of its loads: dict net name ->
# {net driver {load_iterm delay ...}}.
proc lira_clock_wire_delays {block} {
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set start [lira_split_arrival $driver]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            lappend loads $iterm [expr {[lira_split_arrival $iterm] - $start}]
        }
        dict set result [$net getName] [list $net $driver $loads]
    }
    return $result
}

proc lira_split_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "clock_split: no timing pin for $name"
    }
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival]} {
        error "clock_split: no arrival at $name"
    }
    return $arrival
}

# At the end of the clock-tree stage, on the placement estimate: each net's
# wire delay to each load, as a string property of the net.
proc lira_record_clock_wire_delays {} {
    set block [ord::get_db_block]
    set count 0
    dict for {name entry} [lira_clock_wire_delays $block] {
        lassign $entry net driver loads
        set value {}
        foreach {iterm delay} $loads {
            lappend value "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [format %.2f $delay]
        }
        set property [odb::dbStringProperty_find $net $::lira_split_property]
        if {$property eq "NULL"} {
            odb::dbStringProperty_create $net $::lira_split_property $value
        } else {
            $property setValue $value
        }
        incr count
    }
    if {!$count} {
        error "clock_split: no clock net between tree cells to record"
    }
    puts "clock_split: recorded the estimated wire delays of $count clock nets"
}

proc lira_split_routed_clock_nets {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::lira_split_master]
    if {$master eq "NULL"} {
        error "clock_split: no master $::lira_split_master"
    }

    estimate_parasitics -global_routing
    set routed [lira_clock_wire_delays $block]
    if {![dict size $routed]} {
        error "clock_split: no clock net between tree cells"
    }

    # Nets to split, with the loads that move
    set splits {}
    dict for {name entry} $routed {
        lassign $entry net driver loads
        set property [odb::dbStringProperty_find $net $::lira_split_property]
        if {$property eq "NULL"} {
            error "clock_split: $name has no wire delay recorded after CTS"
        }
        set estimate [$property getValue]
        set worst 0.0
        set late {}
        foreach {iterm delay} $loads {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $estimate $pin]} {
                error "clock_split: no wire delay recorded after CTS for $pin on $name"
            }
            set excess [expr {$delay - [dict get $estimate $pin]}]
            set worst [expr {max($worst, $excess)}]
            if {$excess > $::lira_split_load_ps} {
                lappend late $iterm
            }
        }
        # A net is split only when some of its loads stay on the driver.
        set load_count [expr {[llength $loads] / 2}]
        if {$worst > $::lira_split_net_ps && [llength $late] < $load_count} {
            lappend splits [list $net $late $worst]
        }
    }

    # The buffers go in through the resizer, which keeps the estimator's view
    # of the netlist: cells and nets made in the database directly left it
    # inconsistent for the repair that follows (EST-0104).
    set new_nets {}
    set lib_cell [lindex [get_lib_cells */$::lira_split_master] 0]
    if {$lib_cell eq ""} {
        error "clock_split: no Liberty cell $::lira_split_master"
    }
    set units [$block getDbUnitsPerMicron]
    # insert_buffer legalises each new buffer with the detailed placer, which
    # crashes (SIGFPE in pointOffMacro) until it has run once in the session.
    # The placement from CTS is legal, so this moves no cell.
    detailed_placement
    set count 0
    foreach split $splits {
        lassign $split net late worst
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $late {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [expr {double($sum_x) / [llength $late] / $units}]
        set y [expr {double($sum_y) / [llength $late] / $units}]
        insert_buffer -buffer_cell $lib_cell -net [get_nets [$net getName]] -load_pins $pins \
            -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
        # insert_buffer may add a number to the names given, so the buffer is
        # found as the new driver of the loads.
        set new_net [[lindex $late 0] getNet]
        set buffer ""
        foreach iterm [$new_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$new_net eq $net || $buffer eq "" || [[$buffer getMaster] getName] ne $::lira_split_master} {
            error "clock_split: the loads of [$net getName] are not on a new buffer after insert_buffer"
        }
        $new_net setSigType CLOCK
        puts [format "clock_split: %s, %.1f ps over its estimate, %d of its loads on %s (%s)" \
                  [$net getName] $worst [llength $late] [$buffer getName] [$new_net getName]]
        lappend new_nets [$new_net getName]
        incr count
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing

    # The split nets again, as routed now
    set after [lira_clock_wire_delays $block]
    set index 0
    foreach split $splits new_name $new_nets {
        lassign $split net late worst
        set name [$net getName]
        set worst_after 0.0
        foreach {iterm delay} [lindex [dict get $after $name] 2] {
            set worst_after [expr {max($worst_after, $delay)}]
        }
        set new_after 0.0
        foreach {iterm delay} [lindex [dict get $after $new_name] 2] {
            set new_after [expr {max($new_after, $delay)}]
        }
        puts [format "clock_split: %s now %.1f ps of wire at worst, %s %.1f ps" \
                  $name $worst_after $new_name $new_after]
        incr index
    }
    puts "clock_split: $count clock nets split"
}
