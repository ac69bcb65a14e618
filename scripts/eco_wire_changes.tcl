# =============================================================================
# eco_wire_changes.tcl
# Routed nets that an ECO changed, by cause
# =============================================================================

# Usage: LIRA_BEFORE=<in.odb> LIRA_AFTER=<out.odb> LIRA_REPORT=<table>
#        LIRA_CHANGED=<nets> LIRA_NEIGHBOURS=<nets> LIRA_SWAPPED=<cells>
#        openroad -no_splash -exit scripts/eco_wire_changes.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {LIRA_BEFORE LIRA_AFTER LIRA_REPORT LIRA_CHANGED LIRA_NEIGHBOURS LIRA_SWAPPED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

proc read_block {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
    }
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        fail "$path holds no block"
    }
    return [[$db getChip] getBlock]
}

# One name a line, exactly as the database spells it.
proc read_names {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set names [dict create]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            dict set names $line 1
        }
    }
    close $file
    return $names
}

set before_block [read_block $::env(LIRA_BEFORE)]
set after_block  [read_block $::env(LIRA_AFTER)]
set changed      [read_names $::env(LIRA_CHANGED)]
set neighbours   [read_names $::env(LIRA_NEIGHBOURS)]
set swapped      [read_names $::env(LIRA_SWAPPED)]

foreach {list_name names} [list LIRA_CHANGED $changed LIRA_NEIGHBOURS $neighbours] {
    foreach name [dict keys $names] {
        if {[$after_block findNet $name] eq "NULL"} {
            fail "$list_name names net $name, which $::env(LIRA_AFTER) lacks"
        }
    }
}
foreach name [dict keys $swapped] {
    if {[$after_block findInst $name] eq "NULL"} {
        fail "LIRA_SWAPPED names cell $name, which $::env(LIRA_AFTER) lacks"
    }
}

# -----------------------------------------------------------------------------
# Flavour changes
# -----------------------------------------------------------------------------

# A cell that changed threshold flavour without being listed as swapped would
# read as "other", so the lists must account for every one of them.
set flavourless {_ASAP7_75t_(R|L|SL)$}
foreach inst [$after_block getInsts] {
    set old [$before_block findInst [$inst getName]]
    if {$old eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
    }
    set old_master [[$old getMaster] getName]
    set new_master [[$inst getMaster] getName]
    if {$old_master eq $new_master
        || [regsub $flavourless $old_master ""] ne [regsub $flavourless $new_master ""]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && ![dict exists $changed [$net getName]]} {
            fail "cell [$inst getName] went from $old_master to $new_master, and neither LIRA_SWAPPED\
                  nor LIRA_CHANGED accounts for it"
        }
    }
}

# -----------------------------------------------------------------------------
# Wire shapes
# -----------------------------------------------------------------------------

# Every segment and via of the wire, sorted, so that the same geometry written
# in another order compares equal.
set path_iterator [odb::new_dbWirePathItr]
set wire_path     [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            } else {
                set kind [[$shape getTechLayer] getName]
            }
            lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

proc shapes_box {shapes} {
    set box {}
    foreach shape $shapes {
        lassign $shape kind x1 y1 x2 y2
        if {$box eq ""} {
            set box [list $x1 $y1 $x2 $y2]
        } else {
            lassign $box bx1 by1 bx2 by2
            set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] \
                          [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
        }
    }
    return $box
}

proc box_gap {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    set dx [expr {max(0, max($ox1 - $x2, $x1 - $ox2))}]
    set dy [expr {max(0, max($oy1 - $y2, $y1 - $oy2))}]
    return [expr {max($dx, $dy)}]
}

# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

set compared     0
set new_nets     0
set rows         {}
set listed_boxes {}
foreach net [$after_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set old [$before_block findNet $name]
    if {$old eq "NULL"} {
        incr new_nets
        continue
    }
    incr compared
    set old_shapes [wire_shapes $old]
    set new_shapes [wire_shapes $net]
    if {[dict exists $changed $name] || [dict exists $neighbours $name]} {
        set box [shapes_box $new_shapes]
        if {$box ne ""} {
            lappend listed_boxes $box
        }
    }
    if {$old_shapes eq $new_shapes} {
        continue
    }

    if {[dict exists $changed $name]} {
        set class changed
    } elseif {[dict exists $neighbours $name]} {
        set class neighbour
    } else {
        set class ""
        foreach iterm [$net getITerms] {
            if {[dict exists $swapped [[$iterm getInst] getName]]} {
                set class swapped
                break
            }
        }
        if {$class eq ""} {
            set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "other"}]
        }
    }

    set kept [dict create]
    foreach shape $old_shapes {
        dict incr kept $shape
    }
    set moved {}
    foreach shape $new_shapes {
        if {[dict exists $kept $shape] && [dict get $kept $shape] > 0} {
            dict incr kept $shape -1
        } else {
            lappend moved $shape
        }
    }
    dict for {shape count} $kept {
        for {set i 0} {$i < $count} {incr i} {
            lappend moved $shape
        }
    }
    lappend rows [list $name $class [$net getSigType] [llength $old_shapes] [llength $new_shapes] \
                      [llength $moved] [shapes_box $moved]]
}

set removed 0
foreach net [$before_block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [$after_block findNet [$net getName]] eq "NULL"} {
        incr removed
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# The gap is the distance from the shapes that changed to the nearest wire of
# a listed net, which tells router repairs beside the edit from far changes.
set dbu [$after_block getDbUnitsPerMicron]
set classes {changed neighbour swapped clock other}
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
set report [open $::env(LIRA_REPORT) w]
puts $report [format "%-10s %-8s %8s %8s %8s %9s  %s" class type before after differ "gap um" net]
foreach class $classes {
    foreach row $rows {
        lassign $row name row_class type old_count new_count differ box
        if {$row_class ne $class} {
            continue
        }
        dict incr counts $class
        set gap -
        if {$class ni {changed neighbour} && $box ne "" && [llength $listed_boxes]} {
            set nearest ""
            foreach listed $listed_boxes {
                set distance [box_gap $box $listed]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set gap [format %.2f [expr {double($nearest) / $dbu}]]
        }
        puts $report [format "%-10s %-8s %8d %8d %8d %9s  %s" $class $type $old_count $new_count $differ $gap $name]
    }
}
close $report

puts "eco_wire_changes: $compared nets in both databases, $new_nets new, $removed removed"
puts "eco_wire_changes: lists of [dict size $changed] changed nets, [dict size $neighbours] neighbour nets,\
      [dict size $swapped] swapped cells"
foreach class $classes {
    puts [format "eco_wire_changes: %-9s %6d nets with changed wires" $class [dict get $counts $class]]
}
puts "eco_wire_changes: table in $::env(LIRA_REPORT)"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# Only the ECO's own nets and those of the cells beside its new or moved cells
# may change. Swapped, clock and other nets are reported by likely cause, and
# every one of them fails the check.
set outside [expr {[dict get $counts swapped] + [dict get $counts clock] + [dict get $counts other]}]
if {$outside} {
    puts "FAIL: $outside nets outside the ECO's lists changed (swapped [dict get $counts swapped],\
          clock [dict get $counts clock], other [dict get $counts other])"
    exit 1
}
puts "PASS: [expr {[dict get $counts changed] + [dict get $counts neighbour]}] nets changed, all of them\
      on the ECO's lists"
exit 0
