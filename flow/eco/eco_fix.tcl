# =============================================================================
# eco_fix.tcl
# Last timing and electrical fixes on the routed block
# =============================================================================

# Environment: LIRA_ROOT, PLATFORM_DIR, LIRA_ECO_IN (routed .odb), LIRA_ECO_SPEF,
# LIRA_ECO_OUT (folder), LIRA_ECO_LOG (the file that this session writes to),
# NUM_CORES.

set root     $::env(LIRA_ROOT)
set platform $::env(PLATFORM_DIR)
set out      $::env(LIRA_ECO_OUT)
set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------

read_db $::env(LIRA_ECO_IN)
# The fast corner comes first. Defined second, it loses the FF arcs that the
# SS Liberty lacks (STA-1111 on XOR2, XNOR2 and HAxp5), which read hold up to
# 2.9 ps better than sign-off on run 11 (Correlation 1.1).
define_corners fast slow
foreach corner {fast slow} flavour {FF SS} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${flavour}_nldm_*.lib*] {
        if {[string match *250407* $lib]} { continue }
        read_liberty -corner $corner $lib
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
source $root/flow/hooks/set_rc.tcl
source $root/flow/hooks/port_registers.tcl
foreach corner {fast slow} {
    read_spef -corner $corner $::env(LIRA_ECO_SPEF)
}

# The port budgets take their reference pins from the routed latencies, so
# the SPEF is read first. Read the other way round, run 05's session chose a
# pin 21 ps early and read -24.4 ps of hold where sign-off read +1.0 ps.
set ::clock_tree_built 1
read_sdc $root/constraints/lira_oct.func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# Hold buffers are released as in the clock-tree stage.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M6
source $platform/fastroute.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# State before the edits
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    }
}

# -----------------------------------------------------------------------------
# Incremental global route
# -----------------------------------------------------------------------------

# While the incremental global route is open, the router marks every net of a
# cell that changes master, and closing it destroys their wires. Flavour swaps
# keep every pin and wire, so they are made with it closed. It is open only
# around the steps that add, resize or move cells, and a cell whose master
# changes inside such a window counts as resized.
set eco_swapped [dict create]
set eco_resized [dict create]

proc eco_swap {inst master} {
    $inst swapMaster $master
    dict set ::eco_swapped [$inst getName] [$master getName]
}

proc eco_note_resized {block} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_open_masters $name]
            && [dict get $::eco_open_masters $name] ne [[$inst getMaster] getName]} {
            dict set ::eco_resized $name 1
        }
    }
}

proc eco_open_route {block} {
    set ::eco_open_masters [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_open_masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}

proc eco_close_route {block} {
    eco_note_resized $block
    global_route -end_incremental
}

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------

# Stitching after the flow's port buffering joins some scan pins straight to a
# flop, so a buffer goes between each such pin and its logic.
eco_open_route $block
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
        incr port_buffers
    }
}
puts "eco: $port_buffers scan port buffers"
eco_close_route $block

# -----------------------------------------------------------------------------
# Repair on extracted parasitics
# -----------------------------------------------------------------------------

# The ECO judges the block by the sign-off constraints of func, on the flow's
# SPEF, which is extracted with the kit's rules as sign-off's is. Its figures
# then agree with sign-off's within 1.2 ps (Correlation 1.0, section 2),
# which the hold target leaves room for above the release's 5 ps at FF.
# Shift is not judged separately: its hold paths are the func ones, and a
# second read_sdc in one session adds to the first.
set setup_target 20.0
set hold_target  8.0
set hold_repair  [expr {[info exists ::env(LIRA_ECO_HOLD)] && $::env(LIRA_ECO_HOLD)}]

proc eco_figures {mode} {
    set figures [dict create \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        slew  [sta::max_slew_violation_count] \
        cap   [sta::max_capacitance_violation_count]]
    puts "eco: $mode $figures"
    return $figures
}

# Drivers of nets whose slew is over the limit move to the SLVT flavour of
# their cell, which keeps their footprint and pins.
proc eco_swap_slew_drivers {block out} {
    report_check_types -max_slew -violators > $out/eco_slew.rpt
    set report [open $out/eco_slew.rpt]
    set swapped 0
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
            if {$faster ne "NULL" && [$faster getName] ne $master} {
                eco_swap $inst $faster
                incr swapped
            }
        }
    }
    close $report
    puts "eco: $swapped slew drivers moved to SLVT"
}

# A net whose slew is still over the limit is split: the half of its loads
# farther from the driver gets a buffer of its own, placed at their centre.
# Its wire is the cause where it matters: run 13's one net over the limit
# (72 loads, 140 um, 105 um of it on M2 and M3) read 1.45 to 1.53 times its
# global-route estimate once extracted, so a larger or faster driver does not
# mend it. Each split adds a cell, so it runs only in the first session.
proc eco_split_slew_nets {block out} {
    report_check_types -max_slew -violators > $out/eco_slew_split.rpt
    set report [open $out/eco_slew_split.rpt]
    set nets [dict create]
    foreach line [split [read $report] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: slew report names an unknown pin $pin_name"
        }
        set net [$pin net]
        dict set nets [[sta::sta_to_db_net $net] getName] $net
    }
    close $report
    set split 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list $pin $x $y]
            }
        }
        if {$driver eq "" || [llength $loads] < 4} {
            puts "eco: net $name not split ([llength $loads] loads)"
            continue
        }
        lassign $driver dx dy
        set ranked {}
        foreach load $loads {
            lassign $load pin x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
        }
        set ranked [lsort -integer -decreasing -index 0 $ranked]
        set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
        set pins {}
        set sx 0
        set sy 0
        foreach load $far {
            lassign $load distance pin x y
            lappend pins $pin
            incr sx $x
            incr sy $y
        }
        set dbu [$block getDbUnitsPerMicron]
        set cx [expr {double($sx) / [llength $far] / $dbu}]
        set cy [expr {double($sy) / [llength $far] / $dbu}]
        insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
            -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split
        puts [format "eco: net %s split, %d of %d loads to eco_slew_buffer_%d at %.2f %.2f um" \
            $name [llength $far] [llength $loads] $split $cx $cy]
        incr split
    }
    puts "eco: $split nets split for slew"
}

# Registers on port paths must see their clock within 5% of the period of
# the mean arrival at their clock's registers at every corner, since the
# port budgets count from that mean. These are the endpoints of the timed
# paths from the data inputs and the startpoints of those to the outputs,
# clock gates left out. The reset inputs are left out, because their paths
# carry exceptions. The clock cells of registers more than 50 ps early move
# to a slower flavour, and of registers more than 50 ps late to a faster one,
# 12.5 ps inside the limit. The swap keeps the tree's wires, and the figures
# below are taken afterwards.
proc eco_balance_port_registers {block limit} {
    set registers [lira_port_registers {^(clk_core|clk_ring|rst_)}]
    set total 0
    for {set round 0} {$round < 3} {incr round} {
        set arrivals [dict create]
        dict for {name inst} $registers {
            if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
                continue
            }
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/CLK"]
            if {$pin eq ""} {
                error "eco: no timing pin for [$inst getName]/CLK"
            }
            set clock [get_full_name [lindex [get_property $pin clocks] 0]]
            dict lappend arrivals $clock [list $clock_pin [get_property $pin arrival_max_rise]]
        }
        set swaps [dict create]
        dict for {clock entries} $arrivals {
            # The mean is taken over every register of the clock, as the
            # port budgets take it.
            set sum 0.0
            set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
            foreach sink $sinks {
                set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
            }
            set mean [expr {$sum / [llength $sinks]}]
            set early 0
            set late 0
            foreach entry $entries {
                lassign $entry clock_pin arrival
                if {abs($arrival - $mean) <= $limit} {
                    continue
                }
                if {$arrival < $mean} {
                    incr early
                    set shift {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
                } else {
                    incr late
                    set shift {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L}
                }
                # Every clock cell from the register up to the clock gate of its
                # branch takes the swap, so the branch moves as a whole and the
                # ungated tree, which sets the mean, keeps its cells. An
                # ungated register has only its leaf buffer changed.
                set chain {}
                set gated 0
                set net [$clock_pin getNet]
                for {set level 0} {$level < 5} {incr level} {
                    set driver ""
                    foreach term [$net getITerms] {
                        if {[$term isOutputSignal]} {
                            set driver [$term getInst]
                        }
                    }
                    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|ICG)} [[$driver getMaster] getName]]} {
                        break
                    }
                    lappend chain $driver
                    if {[string match ICG* [[$driver getMaster] getName]]} {
                        set gated 1
                        break
                    }
                    set net [[$driver findITerm A] getNet]
                }
                if {!$gated} {
                    set chain [lrange $chain 0 0]
                }
                foreach driver $chain {
                    set master [[$driver getMaster] getName]
                    set target [string map $shift $master]
                    if {$target ne $master && ![dict exists $swaps [$driver getName]]} {
                        dict set swaps [$driver getName] [list $driver $target]
                    }
                }
            }
            set sorted [lsort -real -index 1 $entries]
            lassign [lindex $sorted 0] first_pin first_arrival
            lassign [lindex $sorted end] last_pin last_arrival
            puts [format "eco: %s port registers %d, mean clock %.1f ps, %d early and %d late by more than %.0f ps,\
                      earliest %s at %.1f, latest %s at %.1f" $clock [llength $entries] $mean $early $late $limit \
                      [[$first_pin getInst] getName] $first_arrival [[$last_pin getInst] getName] $last_arrival]
        }
        if {![dict size $swaps]} {
            break
        }
        dict for {name swap} $swaps {
            lassign $swap driver target
            eco_swap $driver [[ord::get_db] findMaster $target]
        }
        incr total [dict size $swaps]
    }
    puts "eco: $total clock buffers of port registers changed flavour"
}

# Cells of the paths under the target move to another threshold flavour of
# their own cell, round by round, until the target is met or nothing is left
# to swap. Setup takes the worst 500 paths a round for 20 rounds, and hold the
# worst 2000 for 10. A cell keeps its flavour when the guard slack at its
# output is under the limit, and when it has no output pin if keep_unloaded
# is set. Every cell of a round is judged before the first swap.
proc eco_swap_paths {delay target rounds group_count from to guard limit keep_unloaded} {
    set total 0
    set kept [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set candidates [dict create]
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count $group_count \
                              -endpoint_path_count 1 -slack_max $target] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} {
                    continue
                }
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL" || [dict exists $candidates [$db_inst getName]]
                    || [dict exists $kept [$db_inst getName]]} {
                    continue
                }
                # The clock tree keeps its cells, so skew and hold stay as built.
                set on_clock 0
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                        && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set on_clock 1
                    }
                }
                set master [[$db_inst getMaster] getName]
                if {$on_clock || [string match spare_* [$db_inst getName]] || ![regexp $from $master]} {
                    dict set kept [$db_inst getName] 1
                    continue
                }
                dict set candidates [$db_inst getName] [list $db_inst $inst]
            }
        }

        set swaps {}
        dict for {name candidate} $candidates {
            lassign $candidate db_inst inst
            set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
            if {$output eq ""} {
                set keep $keep_unloaded
            } else {
                set keep [expr {[get_property $output $guard] < $limit}]
            }
            if {$keep} {
                dict set kept $name 1
                continue
            }
            set flavour [[ord::get_db] findMaster [regsub $from [[$db_inst getMaster] getName] $to]]
            if {$flavour eq "NULL"} {
                dict set kept $name 1
                continue
            }
            lappend swaps [list $db_inst $flavour]
        }
        foreach swap $swaps {
            eco_swap {*}$swap
        }
        incr total [llength $swaps]
        if {![llength $swaps]} {
            break
        }
    }
    return [list $total [dict size $kept]]
}

# A faster flavour also takes hold slack, so a cell with less than 10 ps of
# hold at its output keeps its own.
proc eco_swap_setup_paths {target} {
    lassign [eco_swap_paths max $target 20 500 {_ASAP7_75t_(R|L)$} _ASAP7_75t_SL slack_min 10.0 0] total kept
    puts "eco: $total cells on setup paths moved to SLVT, $kept kept by clock, spare, flavour or hold"
}

# Cells of the paths under the hold target move to the RVT flavour of their
# own cell, the launching flop included, where their output keeps at least
# 20 ps of setup beyond the target. This moves no wire either.
proc eco_swap_hold_paths {target setup_target} {
    lassign [eco_swap_paths min $target 10 2000 {_ASAP7_75t_(L|SL)$} _ASAP7_75t_R \
                 slack_max [expr {$setup_target + 20.0}] 1] total kept
    puts "eco: $total cells on hold paths moved to RVT, $kept kept"
}

eco_balance_port_registers $block 50.0
set func [eco_figures func]

# Flavour swaps come first, because they move no wire. Only what they leave
# goes to the repairs that add and resize cells.
if {[dict get $func slew] > 0} {
    eco_swap_slew_drivers $block $out
}
if {[dict get $func setup] < $setup_target} {
    eco_swap_setup_paths $setup_target
}
set func [eco_figures func]

# Repairs that add cells run only in the first session. The second one,
# which runs when their route fails, keeps to swaps.
eco_open_route $block
if {$hold_repair && [dict get $func slew] > 0} {
    eco_split_slew_nets $block $out
    set func [eco_figures func]
}
if {$hold_repair && [dict get $func slew] + [dict get $func cap] > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$hold_repair && [dict get $func setup] < 0} {
    repair_timing -setup -setup_margin 5
}

# Hold is first closed by flavour swaps. Hold buffers go in last, on the
# extracted view, and their nets are routed again. Without them the routed
# wires stay as they are, which is the fallback when that route fails.
set func [eco_figures func]
if {[dict get $func hold] < $hold_target} {
    eco_close_route $block
    eco_swap_hold_paths $hold_target $setup_target

    # The hold swaps are judged cell by cell, so several on one path can take
    # it under the setup target (run 40: +21.0 to +12.9 ps). Setup paths are
    # then swapped again, every cell with under 10 ps of hold kept.
    set func [eco_figures func]
    if {[dict get $func setup] < $setup_target} {
        eco_swap_setup_paths $setup_target
        set func [eco_figures func]
    }
    eco_open_route $block
}
if {$hold_repair && [dict get $func hold] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -setup_margin 0
}

set func [eco_figures func]

# SLVT recovery
#
# The repairs of the flow and of this session leave SLVT cells on paths that
# no longer need them: run 42 ended with 11,065 SLVT cells against 10,089 in
# release 1.2, whose count the new base must not pass. Every SLVT cell off the
# clock tree whose output has more than recover_margin of setup moves back to
# LVT, which also takes leakage. The cells of paths that then fall under the
# setup target go back to SLVT, three rounds at most; each swap keeps the
# footprint and every pin.
proc eco_recover_slvt {block margin setup_target} {
    set recovered [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        set on_clock 0
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
                if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
        }
        if {$on_clock || $output eq ""} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {$pin eq "" || [get_property $pin slack_max] <= $margin} {
            continue
        }
        set lower [[ord::get_db] findMaster [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]]
        if {$lower ne "NULL"} {
            dict set recovered [$inst getName] [list $inst [$inst getMaster] $lower]
        }
    }
    dict for {name entry} $recovered {
        lassign $entry inst faster lower
        eco_swap $inst $lower
    }

    set restored 0
    for {set round 0} {$round < 3} {incr round} {
        set back {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $setup_target] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} {
                    continue
                }
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL" || $db_inst eq ""} {
                    continue
                }
                set name [$db_inst getName]
                if {[dict exists $recovered $name] && $name ni $back} {
                    lappend back $name
                }
            }
        }
        if {![llength $back]} {
            break
        }
        foreach name $back {
            lassign [dict get $recovered $name] inst faster lower
            eco_swap $inst $faster
            dict unset recovered $name
        }
        incr restored [llength $back]
    }
    puts "eco: [dict size $recovered] SLVT cells with over $margin ps of setup moved to LVT, $restored moved back"
}

# A weaker driver can take its net over the slew limit (four nets on run
# 42's base), and such drivers go back to SLVT.
if {[dict get $func setup] >= $setup_target} {
    eco_close_route $block
    eco_recover_slvt $block 60.0 $setup_target
    set func [eco_figures func]
    if {[dict get $func slew] > 0} {
        eco_swap_slew_drivers $block $out
        set func [eco_figures func]
    }
    eco_open_route $block
}

# Only new and resized cells may move, so the wires of the others stay
# valid. A swap of threshold flavour keeps the footprint and every pin.
set flavourless {_ASAP7_75t_(R|L|SL)$}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [regsub $flavourless [lindex [dict get $before $name] 0] ""] eq
           [regsub $flavourless [[$inst getMaster] getName] ""]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Reroute what changed
# -----------------------------------------------------------------------------

# Clock nets keep their wires: their non-default rule does not survive an
# incremental route, which left spacing violations to the rails on M1 and M2.
proc eco_add_nets {changed_name inst} {
    upvar $changed_name changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}

# A cell that kept its place and footprint is changed only when its master
# moved under the open route, because the router then drops its nets' wires.
eco_note_resized $block
set changed {}
set moved_boxes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$location eq [$inst getLocation] &&
            [regsub $flavourless $master ""] eq [regsub $flavourless [[$inst getMaster] getName] ""]} {
            if {[dict exists $eco_resized $name]} {
                puts "eco: changed flavour under the open route [$inst getName] ([[$inst getMaster] getName])"
                eco_add_nets changed $inst
            }
            continue
        }
    }
    puts "eco: changed [$inst getName] ([[$inst getMaster] getName])"
    eco_add_nets changed $inst
    set box [$inst getBBox]
    dict lappend moved_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}

# A cell that abuts a new or moved one can lose the access points of its pins
# (DRT-1231), so the nets of every such neighbour in the same row are routed
# again too. Within 0.216 um (four sites) counts as abutting.
set reach 216
set neighbours 0
set around {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $moved_boxes [$box yMin]]} {
        continue
    }
    foreach span [dict get $moved_boxes [$box yMin]] {
        lassign $span x1 x2
        if {[$box xMin] <= $x2 + $reach && [$box xMax] >= $x1 - $reach} {
            eco_add_nets around $inst
            incr neighbours
            break
        }
    }
}
puts "eco: [dict size $moved_boxes] rows with new or moved cells, $neighbours cells beside them"
set rerouted [dict merge $around $changed]

# Router log
proc eco_log_size {} {
    return [file size $::env(LIRA_ECO_LOG)]
}

proc eco_failed_nets {block offset} {
    set log [open $::env(LIRA_ECO_LOG)]
    seek $log $offset
    set text [read $log]
    close $log
    set nets [dict create]
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# An ECO that changed nothing keeps the routed wires as they are.
if {[dict size $rerouted] == 0} {
    puts "eco: no cell added, moved or resized; the routed wires are kept"
} else {
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $rerouted] nets rerouted"

    global_route -end_incremental

    # Any other net without its wire now is routed afresh by the detailed
    # router. A count above zero means that a step dirtied nets beyond the
    # lists.
    set released {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [dict exists $wired [$net getName]]
            && ![dict exists $rerouted [$net getName]]} {
            lappend released [$net getName]
        }
    }
    puts "eco: [llength $released] other nets lost their wires in the global route"
    if {[llength $released]} {
        puts "eco: among them [lrange $released 0 9]"
    }

    # The router can find a pin of an untouched net without an access point once
    # its neighbours have moved (DRT-1231). Every net named in an attempt loses
    # its wires too, and the route is tried again, three times at most. A full
    # reroute is no way out: on run 03's database it left 2,557 violations
    # after 75 minutes.
    source $root/flow/eco/route_rules.tcl
    set released_rules [lira_release_route_rules $block $rerouted]
    set drc_report $out/eco_route_drc.rpt
    file delete -force $drc_report
    set route_args [list -verbose 1 -output_drc $drc_report]
    set attempts 0
    set offset [eco_log_size]
    while {[catch {detailed_route {*}$route_args} message]} {
        incr attempts
        flush stdout
        set nets [eco_failed_nets $block $offset]
        if {[dict size $nets] == 0 || $attempts >= 3} {
            error "eco: detailed_route failed after $attempts attempts: $message"
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set changed $name $net
        }
        puts "eco: attempt $attempts, [dict size $nets] nets without pin access rerouted: [dict keys $nets]"
        set offset [eco_log_size]
    }

    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {$violations} {
        error "eco: detailed route left $violations violations ($drc_report)"
    }
    puts "eco: detailed route done after [expr {$attempts + 1}] attempts"
    lira_restore_route_rules $released_rules
}

# Nets and cells for the wire count, one name a line
proc eco_write_names {path names} {
    set file [open $path w]
    foreach name $names {
        puts $file $name
    }
    close $file
}
eco_write_names $out/eco_changed_nets.txt   [dict keys $changed]
eco_write_names $out/eco_neighbour_nets.txt [dict keys [dict remove $around {*}[dict keys $changed]]]
eco_write_names $out/eco_swapped_cells.txt  [dict keys $eco_swapped]

# The routed database is kept before fill, so that a later step can start
# from it.
write_db $out/7_eco_routed.odb

# Fill of every threshold flavour in use, as the flow places it
set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db      $out/7_eco.odb
write_def     $out/7_eco.def
write_verilog $out/7_eco.v
