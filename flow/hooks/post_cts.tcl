# =============================================================================
# post_cts.tcl
# Macro clocks on the register tree, then timing repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Root delay string of the register tree
# -----------------------------------------------------------------------------

# The tree builder balances the ungated registers against the gated ones with
# a string of BUFx24 delay buffers between the clk_core port and the root of
# the register tree. Its estimate of the gated latency is high: after CTS the
# ungated registers arrived 29 ps after the gated ones at FF, and the SRAM
# feeds below had no early net near most macros. Delay buffers are taken out
# of the string, last first, while the ungated mean arrival stays more than
# 5 ps after the gated mean.
proc lira_register_means {block} {
    set root [[$block findBTerm clk_core] getNet]
    set ungated [dict create]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CLKBUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set ungated "[$inst getName]/CLK" 1
            }
        }
    }
    set sums {ungated 0.0 gated 0.0}
    set counts {ungated 0 gated 0}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![string match */CLK $name] || ![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        set class [expr {[dict exists $ungated "[$inst getName]/CLK"] ? "ungated" : "gated"}]
        dict set sums $class [expr {[dict get $sums $class] + [get_property $pin arrival_min_rise]}]
        dict incr counts $class
    }
    return [list [expr {[dict get $sums ungated] / [dict get $counts ungated]}] \
                 [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_removed 0
while 1 {
    lassign [lira_register_means $block] ungated_mean gated_mean
    puts [format "post_cts: ungated registers at %.1f ps, gated at %.1f ps (FF, early)" $ungated_mean $gated_mean]
    if {$ungated_mean - $gated_mean <= 5.0} {
        break
    }
    set regs_root [$block findInst clkbuf_regs_0_clk_core]
    if {$regs_root eq "NULL"} {
        error "post_cts: no clkbuf_regs_0_clk_core at the root of the register tree"
    }
    set feed [[$regs_root findITerm A] getNet]
    set delay ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
            set delay [$iterm getInst]
        }
    }
    if {$delay eq ""} {
        break
    }
    set upstream [[$delay findITerm A] getNet]
    [$regs_root findITerm A] disconnect
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $feed
    [$regs_root findITerm A] connect $upstream
    incr root_removed
    estimate_parasitics -placement
}
puts "post_cts: $root_removed delay buffers taken out of the register tree's root"

# -----------------------------------------------------------------------------
# Leaf nets of the register tree
# -----------------------------------------------------------------------------

# Walk down from the clock port through buffers and inverters only, so that
# gated branches are never chosen. A leaf net drives register clock pins with
# the polarity of the port.
set root [[$block findBTerm clk_core] getNet]
set pending [list [list $root 0]]
set leaves {}
set tree_nets {}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {!$inverted && $net ne $root} {
        lappend tree_nets $net
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $inverted]
            }
        } elseif {[regexp {^INV} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {!$inverted}]]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set drives_register 1
        }
    }
    if {$drives_register && !$inverted && $net ne $root} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [$term getAvgXY] found x y
                lappend leaves [list $net $x $y]
                break
            }
        }
    }
}
if {![llength $leaves]} {
    error "post_cts: no ungated leaf net found on the clk_core tree"
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# A macro hung straight on a leaf net sits at the end of a long leaf wire and
# is clocked late, which cost 100 ps of hold at the fakeram inputs. Each macro
# gets a clock buffer of its own beside its clock pins instead, driven from
# the net one level above the nearest leaf, so that it sees about the
# latency of the registers.
set units [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach entry $::lira_macro_clocks {
    lassign $entry inst_name pin old_net
    dict lappend macro_pins $inst_name $pin
}

# Candidate feeding nets: the input net of every leaf driver, with the place
# of its own driver. Choosing by that driver keeps the new wire short.
set parents [dict create]
foreach leaf $leaves {
    lassign $leaf net dx dy
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set leaf_driver [$term getInst]
        set parent [[$leaf_driver findITerm A] getNet]
        foreach parent_term [$parent getITerms] {
            if {[$parent_term isOutputSignal]} {
                lassign [$parent_term getAvgXY] found px py
                dict set parents [$parent getName] [list $parent [$leaf_driver getMaster] $px $py]
            }
        }
    }
}

set buffer_count 0
dict for {inst_name pins} $macro_pins {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y

    set best ""
    set best_distance 0
    dict for {name candidate} $parents {
        lassign $candidate net master px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    lassign $best parent buffer_master px py

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$buffer_count"]
    set net [odb::dbNet_create $block "clknet_macro_$buffer_count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s (%s) on %s through %s, its driver %.1f um away" $inst_name [join $pins " "] \
        [$parent getName] [$buffer getName] [expr {$best_distance / double($units)}]]
    incr buffer_count
}

# -----------------------------------------------------------------------------
# Macro clocks by latency
# -----------------------------------------------------------------------------

# Beside a leaf, an SRAM is clocked up to 70 ps after the registers that
# launch into its inputs at FF, because the ungated tree sits behind the delay
# buffers that balance it with the gated trees. That cost 2,053 hold buffers
# in release 1.1. Each macro buffer is fed instead from the nearest net of
# the ungated tree whose early arrival, plus the buffer's own delay, leads
# the mean launch arrival by macro_lead to macro_lead + macro_window. The
# delay through the buffer and its new wire is measured after each move, so
# a macro that lands late is moved again, three rounds at most. The SRAM
# inputs have over 150 ps of setup to give at SS.
set macro_lead   [expr {[info exists ::env(LIRA_MACRO_LEAD)] ? $::env(LIRA_MACRO_LEAD) : 30.0}]
set macro_window [expr {[info exists ::env(LIRA_MACRO_WINDOW)] ? $::env(LIRA_MACRO_WINDOW) : 20.0}]
set macro_reach  [expr {60 * $units}]
estimate_parasitics -placement

proc lira_pin_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        error "post_cts: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_property $pin arrival_min_rise]
}

# Launch targets, from the start points of the worst hold path into each
# input pin. Arrival queries invalidate path ends, so the start points are
# collected before any clock pin is read.
set macro_targets [dict create]
for {set index 0} {$index < $buffer_count} {incr index} {
    set buffer [$block findInst "clkbuf_macro_$index"]
    set macro ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set macro [$iterm getInst]
        }
    }
    set inputs {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ni {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins "[$macro getName]/$name"]
        }
    }
    set starts {}
    foreach path_end [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
        lappend starts [get_property $path_end startpoint]
    }
    set launch {}
    foreach start $starts {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell ne ""} {
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
            if {$clock_pin ne ""} {
                lappend launch [get_property [lindex $clock_pin 0] arrival_min_rise]
            }
        }
    }
    if {![llength $launch]} {
        error "post_cts: no launching register found for [$macro getName]"
    }
    dict set macro_targets $index [list $buffer $macro [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]]
}

set macro_moves 0
for {set round 0} {$round < 3} {incr round} {
    set candidates {}
    foreach net $tree_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set points {}
                foreach term [$net getITerms] {
                    lassign [$term getAvgXY] found x y
                    lappend points [list $x $y]
                }
                lappend candidates [list $net [lira_pin_arrival $iterm] $points]
            }
        }
    }

    set moved 0
    dict for {index entry} $macro_targets {
        lassign $entry buffer macro launch_mean
        set target [expr {$launch_mean - $macro_lead}]
        set feed [[$buffer findITerm A] getNet]
        set clock_term ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set clock_term $iterm
            }
        }
        set arrival [lira_pin_arrival $clock_term]
        if {$arrival <= $target && $arrival >= $target - $macro_window} {
            continue
        }
        set overhead [expr {$arrival - [lira_pin_arrival [$buffer findITerm A]]}]

        # Nearest net with its estimate inside the window; failing that, the
        # latest one below it, then the earliest in reach
        lassign [$buffer getLocation] bx by
        set best ""
        set below ""
        set earliest ""
        foreach candidate $candidates {
            lassign $candidate net net_arrival points
            set distance ""
            foreach point $points {
                set d [expr {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by)}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                }
            }
            if {$distance > $macro_reach} {
                continue
            }
            set estimate [expr {$net_arrival + $overhead}]
            if {$estimate <= $target && $estimate >= $target - $macro_window
                && ($best eq "" || $distance < [lindex $best 1])} {
                set best [list $net $distance $estimate]
            }
            if {$estimate <= $target && ($below eq "" || $estimate > [lindex $below 2])} {
                set below [list $net $distance $estimate]
            }
            if {$earliest eq "" || $estimate < [lindex $earliest 2]} {
                set earliest [list $net $distance $estimate]
            }
        }
        if {$best eq ""} {
            set best [expr {$below ne "" ? $below : $earliest}]
        }
        lassign $best net distance estimate
        if {$net eq $feed} {
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        incr moved
        puts [format "post_cts: round %d, %s launch mean %.1f ps, arrival %.1f ps, fed from %s (%.1f um), estimate %.1f ps" \
                  $round [$macro getName] $launch_mean $arrival [$net getName] \
                  [expr {$distance / double($units)}] $estimate]
    }
    estimate_parasitics -placement
    incr macro_moves $moved
    if {!$moved} {
        break
    }
}
dict for {index entry} $macro_targets {
    lassign $entry buffer macro launch_mean
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [lira_pin_arrival $iterm]
        }
    }
    puts [format "post_cts: %s clock at %.1f ps, %.1f ps before its mean launch arrival" \
              [$macro getName] $arrival [expr {$launch_mean - $arrival}]]
}
puts "post_cts: $macro_moves moves of $buffer_count macro clock buffers, lead $macro_lead to [expr {$macro_lead + $macro_window}] ps"

# -----------------------------------------------------------------------------
# Far sinks
# -----------------------------------------------------------------------------

# Sink clustering can leave a register 30 um from its leaf buffer. Routed on
# M2 and M3, such a branch gave 66 ps of clock slew at TT (run 11), over the
# 60 ps that sign-off allows. Registers more than 20 um from their leaf
# buffer get a buffer of their own at their centroid. Registers on port
# paths, as func times them with the test controls held, are left out: the
# buffer put them 80 ps after the mean arrival that the port budgets count
# from (run 12), and sign-off allows 62.5 ps.
source $::env(LIRA_ROOT)/flow/hooks/port_registers.tcl
set port_registers [lira_port_registers {^(clk_core|clk_ring|rst_|scan_en|test_mode)}]
puts "post_cts: [dict size $port_registers] registers on port paths keep their leaf"

set far_limit [expr {20 * $units}]
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_buffers 0
set far_sinks 0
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
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"
            || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
            || [dict exists $port_registers [[$iterm getInst] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set buffer [odb::dbInst_create $block $far_master "clkbuf_far_$far_buffers"]
    set far_net [odb::dbNet_create $block "clknet_far_$far_buffers"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr far_buffers
    incr far_sinks [llength $far]
}
puts "post_cts: $far_sinks registers more than 20 um from their leaf buffer, $far_buffers buffers added"
detailed_placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

source $::env(LIRA_ROOT)/flow/scan/restitch_chains.tcl

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LIRA_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The hold buffers (HB*xp67) give four to five times the delay of a BUFx2 for
# their area. The platform bars every fractional-drive cell, these included,
# so the RVT ones are released for hold repair alone. Each fakeram and
# register-file input needs about 80 ps at FF (50 ps hold, derate, margin).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

source $::env(LIRA_ROOT)/flow/hooks/checks.tcl
lira_check_constraints cts
lira_check_supplies    cts
lira_check_placement   cts

source $::env(LIRA_ROOT)/flow/hooks/clock_routes.tcl
lira_record_clock_estimates
source $::env(LIRA_ROOT)/flow/hooks/clock_split.tcl
lira_record_clock_wire_delays
