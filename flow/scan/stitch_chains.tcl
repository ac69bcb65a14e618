# =============================================================================
# stitch_chains.tcl
# Stitch the scan chains by location after global placement
# =============================================================================

# Chains 0 to 6 hold the clk_core scan flops and chain 7 the clk_ring ones.
# Each chain runs down the west half of its stripe and back up the east half,
# so that both ends lie near the scan pins on the north edge. SDFH has only
# QN, so every link inverts the shifted data; the chain file lists the order
# for the shift testbench.

set block [ord::get_db_block]
set core_chains 7

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set flops(clk_core) {}
set flops(clk_ring) {}
set clocked {}
foreach clock {clk_core clk_ring} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $clocked [$inst getName]]} {
            error "stitch_chains: [$inst getName] is clocked by both clocks"
        }
        dict set clocked [$inst getName] $clock
        lappend flops($clock) $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clocked [$inst getName]]} {
        error "stitch_chains: scan flop [$inst getName] has no clock"
    }
    if {[string match SDF* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        error "stitch_chains: scan flop [$inst getName] is not placed"
    }
}
if {![llength $flops(clk_core)] || ![llength $flops(clk_ring)]} {
    error "stitch_chains: no scan flops on one of the clocks"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Returns the flops of one stripe in U order: down the west half, up the east.
proc lira_chain_order {insts} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {([llength $points] + 1) / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $points $half end]]
    set order {}
    foreach point [concat $west $east] {
        lappend order [lindex $point 0]
    }
    return $order
}

set by_x {}
foreach inst $flops(clk_core) {
    lappend by_x [list $inst [lindex [$inst getLocation] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set stripe {}
    foreach item [lrange $by_x $first $last] {
        lappend stripe [lindex $item 0]
    }
    set chains($chain) [lira_chain_order $stripe]
}
set chains($core_chains) [lira_chain_order $flops(clk_ring)]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc lira_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "stitch_chains: lira_oct has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "# chain length head tail; then one flop per line, scan_in first"
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set previous [lira_port_net $block "scan_in\[$chain\]"]
    foreach inst $chains($chain) {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # scan_out is tied low in the RTL; its tie cell goes once nothing else uses it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "stitch_chains: lira_oct has no port scan_out\[$chain\]"
    }
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set terms [$old getITerms]
        if {[llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $terms 0] getInst]
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    set head [[lindex $chains($chain) 0] getName]
    set tail [[lindex $chains($chain) end] getName]
    puts "stitch_chains: chain $chain, [llength $chains($chain)] flops, $head to $tail"
    puts $report "chain $chain [llength $chains($chain)] $head $tail"
    foreach inst $chains($chain) {
        puts $report "  [$inst getName]"
    }
}
close $report

# The clock-tree stage regroups the chains from this placement-time order,
# which is kept under a name of its own so that the stage can run again.
file copy -force [file join $::env(REPORTS_DIR) scan_chains.txt] [file join $::env(REPORTS_DIR) scan_chains_placed.txt]

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------

# The flow buffers its ports before the chains exist, so each scan port gets a
# buffer of its own here, beside the port. A dont_touch mark would stop
# repair_design from buffering the flop's other loads (RSZ-3006), so the
# ECO checks again that every scan port meets a buffer.
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        continue
    }
    set net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$chain"]
    set inner [odb::dbNet_create $block "scan_${direction}_buffered_$chain"]
    if {$direction eq "in"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    incr port_buffers
}
puts "stitch_chains: $port_buffers scan port buffers"

