# =============================================================================
# post_cts.tcl
# Macro clocks on the register tree, then timing repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Leaf nets of the register tree
# -----------------------------------------------------------------------------

# Walk down from the clock port through buffers and inverters only, so that
# gated branches are never chosen. A leaf net drives register clock pins with
# the polarity of the port.
set root [[$block findBTerm clk_core] getNet]
set pending [list [list $root 0]]
set leaves {}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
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
# Far sinks
# -----------------------------------------------------------------------------

# Sink clustering can leave a register 30 um from its leaf buffer. Routed on
# M2 and M3, such a branch gave 66 ps of clock slew at TT (run 11), over the
# 60 ps that sign-off allows. Registers more than 20 um from their leaf
# buffer get a buffer of their own at their centroid. Registers on port
# paths, as func times them with the test controls held, are left out: the buffer put them 80 ps after the mean arrival that
# the port budgets count from (run 12), and sign-off allows 62.5 ps.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_core|clk_ring|rst_|scan_en|test_mode)} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set port_pins {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000] {
    lappend port_pins [get_property $path_end startpoint]
}
foreach pin $port_pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
    }
}
puts "post_cts: [dict size $port_registers] cells on port paths keep their leaf"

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
