# =============================================================================
# clock_routes_moved_leaf.tcl
# Bad input for the clock-route check: one leaf buffer moved
# =============================================================================

# Usage: LIRA_ODB=<4_cts.odb> LIRA_BAD_ODB=<copy.odb> openroad -no_splash -exit <this file>
# The clock-route check on a global route of the copy must fail, naming the
# net of the moved buffer.

read_db $::env(LIRA_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Leaf net
# -----------------------------------------------------------------------------

# The first leaf net by name whose buffer sits in the cell band between the
# macro rows (50 to 95 um) and whose estimate is under 40 um, so that a move
# of 100 um puts its route far past the limit.
set shift      [expr {100 * $units}]
set band       [list [expr {50 * $units}] [expr {95 * $units}]]
set max_length 40.0

set chosen ""
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
    if {![string match clknet_leaf_* $name]} {
        continue
    }
    set net [$block findNet $name]
    set property [odb::dbDoubleProperty_find $net lira_cts_estimate_um]
    if {$property eq "NULL" || [$property getValue] >= $max_length} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] || $registers < 4} {
        continue
    }
    lassign [$driver getLocation] x y
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} {
    error "clock_routes_moved_leaf: no leaf net fits, none carries a recorded estimate under $max_length um"
}

# -----------------------------------------------------------------------------
# Move
# -----------------------------------------------------------------------------

# Toward the far side of the die, then legalized
if {$x < [$die xMax] / 2} {
    set new_x [expr {$x + $shift}]
} else {
    set new_x [expr {$x - $shift}]
}
$driver setLocation $new_x $y
detailed_placement
lassign [$driver getLocation] placed_x placed_y

set estimate [[odb::dbDoubleProperty_find $chosen lira_cts_estimate_um] getValue]
puts [format "clock_routes_moved_leaf: moved %s from (%.2f, %.2f) to (%.2f, %.2f) um, estimate %.1f um, net %s" \
          [$driver getName] [expr {double($x) / $units}] [expr {double($y) / $units}] \
          [expr {double($placed_x) / $units}] [expr {double($placed_y) / $units}] $estimate [$chosen getName]]

write_db $::env(LIRA_BAD_ODB)
