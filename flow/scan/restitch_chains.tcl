# =============================================================================
# restitch_chains.tcl
# Regroup every scan chain by clock leaf net after CTS
# =============================================================================

# A link between flops on different leaf nets sees the skew between their
# branches, across clock gates too, and needs hold buffers in shift. Each
# chain keeps its flops and its ends, and its flops are regrouped so that the
# flops of one leaf net follow one another. Groups keep the U order of the
# placement-time chain by their mean position in it.

set block [ord::get_db_block]
set placed_report [file join $::env(REPORTS_DIR) scan_chains_placed.txt]
set chain_report  [file join $::env(REPORTS_DIR) scan_chains.txt]

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set stream [open $placed_report r]
set chain_ids {}
while {[gets $stream line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line -> chain length head tail]} {
        lappend chain_ids $chain
        set members($chain) {}
        set lengths($chain) $length
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lappend members($chain) $name
    } else {
        error "restitch_chains: cannot read line '$line' of $placed_report"
    }
}
close $stream
if {[llength $chain_ids] != 8} {
    error "restitch_chains: $placed_report lists [llength $chain_ids] chains, expected 8"
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------

set links_before 0
set links_after 0
array set scan_length {placed 0 timed 0}
set scan_window [expr {[info exists ::env(LIRA_SCAN_WINDOW)] ? $::env(LIRA_SCAN_WINDOW) : 8}]
foreach chain $chain_ids {
    if {[llength $members($chain)] != $lengths($chain)} {
        error "restitch_chains: chain $chain lists [llength $members($chain)] flops, not $lengths($chain)"
    }
    set groups [dict create]
    set index 0
    set previous_leaf ""
    foreach name $members($chain) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "restitch_chains: chain $chain flop $name is not in the database"
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "restitch_chains: $name has no clock net"
        }
        set leaf [$clock_net getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr links_before
        }
        set previous_leaf $leaf
        dict lappend groups $leaf [list $inst $index]
        incr index
    }

    set ranked {}
    dict for {leaf flops} $groups {
        set sum 0
        foreach flop $flops {
            incr sum [lindex $flop 1]
        }
        lappend ranked [list $leaf [expr {double($sum) / [llength $flops]}]]
    }
    # A link into a group whose clock arrives later than its own needs a hold
    # buffer in shift, so groups go in falling order of arrival within each
    # run of scan_window groups along the chain. The runs keep the U order, so
    # the chain still moves across the die as placed.
    set placed_order [lsort -real -index 1 $ranked]
    set timed {}
    foreach group $placed_order {
        set first [lindex [dict get $groups [lindex $group 0]] 0 0]
        set pin [get_pins -quiet "[$first getName]/CLK"]
        if {$pin eq ""} {
            error "restitch_chains: no timing pin [$first getName]/CLK"
        }
        lappend timed [list [lindex $group 0] [get_property $pin arrival_min_rise]]
    }
    set order($chain) {}
    for {set start 0} {$start < [llength $timed]} {incr start $scan_window} {
        set run [lrange $timed $start [expr {$start + $scan_window - 1}]]
        foreach group [lsort -real -decreasing -index 1 $run] {
            foreach flop [dict get $groups [lindex $group 0]] {
                lappend order($chain) [lindex $flop 0]
            }
        }
    }
    incr links_after [expr {[dict size $groups] - 1}]
    set placed_insts [lmap name $members($chain) { $block findInst $name }]
    foreach kind {placed timed} flops [list $placed_insts $order($chain)] {
        set previous_xy ""
        foreach flop $flops {
            set xy [$flop getLocation]
            if {$previous_xy ne ""} {
                set scan_length($kind) [expr {$scan_length($kind) + abs([lindex $xy 0] - [lindex $previous_xy 0])
                                              + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
            }
            set previous_xy $xy
        }
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set report [open $chain_report w]
puts $report "# chain length head tail; then one flop per line, scan_in first"
foreach chain $chain_ids {
    set previous [$block findNet "scan_in_buffered_$chain"]
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$previous eq "NULL" || $out_buffer eq "NULL"} {
        error "restitch_chains: scan port buffers of chain $chain are missing"
    }
    foreach inst $order($chain) {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "restitch_chains: [$inst getName] has no QN net"
        }
    }
    set out_pin [$out_buffer findITerm A]
    $out_pin disconnect
    $out_pin connect $previous

    set head [[lindex $order($chain) 0] getName]
    set tail [[lindex $order($chain) end] getName]
    puts $report "chain $chain [llength $order($chain)] $head $tail"
    foreach inst $order($chain) {
        puts $report "  [$inst getName]"
    }
}
close $report

# -----------------------------------------------------------------------------
# Repair buffers left without a load
# -----------------------------------------------------------------------------

# Buffers that repair_design put on the old scan links can be left driving
# nothing. Only the flow's own repair buffers are removed.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(wire|split|rebuffer|fanout|max_length|load_slew|place)\d+$} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads 0
        if {$net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
}
puts "restitch_chains: leaf changes along the chains $links_before before, $links_after after;\
 $removed unloaded repair buffers removed"
puts [format "restitch_chains: flop-to-flop scan distance %.0f um as placed, %.0f um regrouped (runs of %d groups)" \
          [expr {$scan_length(placed) / double([$block getDbUnitsPerMicron])}] \
          [expr {$scan_length(timed) / double([$block getDbUnitsPerMicron])}] $scan_window]
