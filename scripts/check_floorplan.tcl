# =============================================================================
# check_floorplan.tcl
# Placed-design check against floorplan and scan targets
# =============================================================================

# Usage: LIRA_ODB=<placed.odb> [LIRA_NETLIST=<1_2_yosys.v>] [LIRA_ROOT=<repo>]
#        openroad -no_splash -exit scripts/check_floorplan.tcl

set root    [expr {[info exists ::env(LIRA_ROOT)] ? $::env(LIRA_ROOT) : [file dirname [file dirname [file normalize [info script]]]]}]
set odb     $::env(LIRA_ODB)
set netlist [expr {[info exists ::env(LIRA_NETLIST)] ? $::env(LIRA_NETLIST) : [file join [file dirname $odb] 1_2_yosys.v]}]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok:   $message"
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization of the core, macros included, planned at 52% at the first floorplan.
set utilization_range {0.45 0.62}
set halo_x 1.08
set halo_y 0.54
set macro_orients {R0 MX MY R180}
set reserved_offset 0.016
set reserved_pitch  0.192
set m7_half_width   0.016
set m7_spacing      0.032
set routing_layers  {M1 M2 M3 M4 M5 M6 M7}

# Edge and layer of every port, by name pattern.
set pin_rules {
    {op_*        west  M4}
    {ack_*       east  M4}
    {cpl_*       south M5}
    {clk_*       north M5}
    {rst_*       north M5}
    {scan_*      north M5}
    {test_mode   north M5}
    {ring_*      north M5}
}

if {![file exists $odb]} {
    puts "FAIL: no database $odb"
    puts "CHECK_FLOORPLAN FAIL"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Layers and flow settings
# -----------------------------------------------------------------------------

set found_routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend found_routing [$layer getName]
    }
    if {[$layer getName] in {V7 M8 V8 M9 V9 Pad}} {
        fail "technology still has layer [$layer getName]"
    }
}
if {$found_routing ne $routing_layers} {
    fail "routing layers are $found_routing"
} else {
    pass "routing layers M1 to M7"
}

set handle [open [file join $root flow config.mk]]
set config [read $handle]
close $handle
# Signals stay off M7, whose obstructions in the abstract are release 1.0's.
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
    if {![regexp -line "^export\\s+$name\\s+\\??=\\s*(\\S+)" $config -> setting] || $setting ne $value} {
        fail "flow/config.mk does not set $name = $value"
    } else {
        pass "$name = $value"
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[$inst isPlaced]} {
        lappend cells $inst
    }
}
if {[llength $macros] != 19} {
    fail "[llength $macros] macros, expected 19"
}
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set bad_orient 0
foreach macro $macros {
    if {[$macro getOrient] ni $macro_orients} {
        fail "[$macro getName] has orientation [$macro getOrient]"
        incr bad_orient
    }
}
if {!$bad_orient} {
    pass "[llength $macros] macros in [join $macro_orients /]"
}

# Standard cells inside a halo, found through a coarse bin grid.
set bin [expr {20 * $dbu}]
array set bins {}
foreach inst $cells {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            lappend bins($bx,$by) $inst
        }
    }
}
set intrusions 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_dx}]
    set x1 [expr {[$box xMax] + $halo_dx}]
    set y0 [expr {[$box yMin] - $halo_dy}]
    set y1 [expr {[$box yMax] + $halo_dy}]
    set seen {}
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![info exists bins($bx,$by)]} {
                continue
            }
            foreach inst $bins($bx,$by) {
                if {[dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                set other [$inst getBBox]
                if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
                    if {[incr intrusions] <= 5} {
                        fail "[$inst getName] lies in the keep-out of [$macro getName]"
                    }
                }
            }
        }
    }
    # Macros may abut each other, but never overlap.
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            fail "[$other getName] overlaps [$macro getName]"
            incr intrusions
        }
    }
}
if {!$intrusions} {
    pass "macro keep-outs of $halo_x x $halo_y um clear"
} elseif {$intrusions > 5} {
    fail "$intrusions keep-out intrusions in all"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set bad_pins 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set rule ""
    foreach candidate $pin_rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        fail "port $name has no pin rule"
        incr bad_pins
        continue
    }
    lassign $rule pattern side layer
    set shapes 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr shapes
            set on_layer [[$box getTechLayer] getName]
            switch $side {
                north { set touches [expr {[$box yMax] == [$die yMax]}] }
                south { set touches [expr {[$box yMin] == [$die yMin]}] }
                west  { set touches [expr {[$box xMin] == [$die xMin]}] }
                east  { set touches [expr {[$box xMax] == [$die xMax]}] }
            }
            if {$on_layer ne $layer || !$touches} {
                fail "pin $name is on $on_layer away from the $side edge or off $layer"
                incr bad_pins
            }
        }
    }
    if {!$shapes} {
        fail "pin $name is not placed"
        incr bad_pins
    }
}
if {!$bad_pins} {
    pass "$signal_ports pins on their edges and layers"
}

# -----------------------------------------------------------------------------
# Reserved M7 tracks
# -----------------------------------------------------------------------------

# A shape must keep the reserved wire's width and spacing free around every
# track at x = 0.016 + 0.192 j um.
set m7 [$tech findLayer M7]
set reach [expr {round(($m7_half_width + $m7_spacing) * $dbu)}]
set pitch [expr {round($reserved_pitch * $dbu)}]
set offset [expr {round($reserved_offset * $dbu) + [$die xMin]}]
proc reserved_hit {x0 x1} {
    upvar pitch pitch offset offset reach reach
    set first [expr {int(ceil(double($x0 - $reach - $offset) / $pitch))}]
    for {set j $first} {$offset + $j * $pitch - $reach < $x1} {incr j} {
        set track [expr {$offset + $j * $pitch}]
        if {$x1 > $track - $reach && $x0 < $track + $reach} {
            return $track
        }
    }
    return ""
}
set m7_shapes 0
set m7_hits 0
set boxes {}
set routed 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend boxes [list [$net getName] [$sbox getTechLayer] [$sbox xMin] [$sbox xMax]]
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] via_x via_y
            foreach via_box [$via getBoxes] {
                lappend boxes [list [$net getName] [$via_box getTechLayer] \
                    [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
# Signal wires are not traced, so a routed database cannot pass this check.
if {$routed} {
    fail "$routed nets have signal wires, which this check does not trace"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box xMax]]
        }
    }
}
foreach item $boxes {
    lassign $item owner layer x0 x1
    if {$layer ne $m7} {
        continue
    }
    incr m7_shapes
    set track [reserved_hit $x0 $x1]
    if {$track ne "" && [incr m7_hits] <= 5} {
        fail [format "%s has an M7 shape at x %.3f to %.3f on the reserved track at %.3f" $owner \
            [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($track) / $dbu}]]
    }
}
if {!$m7_hits} {
    pass "$m7_shapes M7 shapes, none on a reserved track"
} elseif {$m7_hits > 5} {
    fail "$m7_hits M7 shapes on reserved tracks in all"
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set sync_paths {}
if {[file exists $netlist]} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    foreach {match path} [regexp -all -inline -line {^module \\lira_(?:reset_)?sync\$lira_oct\.(\S+)} $text] {
        lappend sync_paths $path
    }
    unset text
}
if {"u_core_reset" ni $sync_paths || "u_ring_reset" ni $sync_paths} {
    fail "synchronizers not found in $netlist"
}
# The port buffer and the repair buffers sit between scan_en and the SE pins,
# so an SE net is traced up through buffers to the port.
set scan_en [[$block findBTerm scan_en] getNet]
set from_scan_en [dict create $scan_en 1]
proc reaches_scan_en {net} {
    upvar from_scan_en known
    set path {}
    while {![dict exists $known $net]} {
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            foreach step $path { dict set known $step 0 }
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    set result [dict get $known $net]
    foreach step $path { dict set known $step $result }
    return $result
}

set scan 0
set plain {}
set bad_enable 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL" || ![reaches_scan_en $se]} {
            incr bad_enable
        }
        continue
    }
    if {![regexp {^(DFF|DHL|DLL)} $master]} {
        continue
    }
    # Spare flops stay outside the chains by design.
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set dotted [string map {/ . \\ {}} [$inst getName]]
    set in_sync 0
    foreach path $sync_paths {
        if {[string first "$path." $dotted] == 0} {
            set in_sync 1
        }
    }
    if {!$in_sync} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    fail "[llength $plain] flops outside synchronizers are not scan flops, first: [lrange $plain 0 4]"
} elseif {!$scan} {
    fail "no scan flops"
} else {
    pass "$scan scan flops, $spare_flops spare flops, the rest in [llength $sync_paths] synchronizers"
}
if {$bad_enable} {
    fail "$bad_enable scan flops have SE off scan_en"
}

# Chains are checked once they are stitched, from global placement on.
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    # Repair may have buffered the chain tail on its way to the port.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
        incr stitched
    }
}
if {$stitched == 8} {
    pass "8 chains stitched to scan_out"
} elseif {$stitched == 0} {
    puts "note: scan chains not stitched yet"
} else {
    fail "only $stitched of 8 scan_out ports are driven by a chain"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "CHECK_FLOORPLAN FAIL ([llength $failures] misses)"
    exit 1
}
puts "CHECK_FLOORPLAN PASS"
exit 0
