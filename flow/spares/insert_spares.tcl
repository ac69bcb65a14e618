# =============================================================================
# insert_spares.tcl
# Spare-cell groups on a grid over the standard-cell area
# =============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Each input goes to the group's low or high tie net, named in the last
# column. The AND-type gates take the high net, so both tie cells have loads.
# The metal-only change of release 1.2 took every NOR-type cell of the four
# groups beside the core port and the error counters, so each group holds a
# third NOR2 and a second AND2, OR2, AOI21 and OAI21 (Implementation Flow,
# section 7.2).
set spare_cells {
    inv0    INVx1_ASAP7_75t_R     low
    inv1    INVx1_ASAP7_75t_R     low
    buf     BUFx2_ASAP7_75t_R     low
    nand2a  NAND2x1_ASAP7_75t_R   high
    nand2b  NAND2x1_ASAP7_75t_R   high
    nor2a   NOR2x1_ASAP7_75t_R    low
    nor2b   NOR2x1_ASAP7_75t_R    low
    nor2c   NOR2x1_ASAP7_75t_R    low
    and2a   AND2x2_ASAP7_75t_R    high
    and2b   AND2x2_ASAP7_75t_R    high
    or2a    OR2x2_ASAP7_75t_R     low
    or2b    OR2x2_ASAP7_75t_R     low
    nand3   NAND3x1_ASAP7_75t_R   high
    nor3    NOR3x1_ASAP7_75t_R    low
    and3    AND3x1_ASAP7_75t_R    high
    or3     OR3x1_ASAP7_75t_R     low
    aoi21a  AOI21x1_ASAP7_75t_R   low
    aoi21b  AOI21x1_ASAP7_75t_R   low
    oai21a  OAI21x1_ASAP7_75t_R   low
    oai21b  OAI21x1_ASAP7_75t_R   low
    aoi22   AOI22x1_ASAP7_75t_R   low
    oai22   OAI22x1_ASAP7_75t_R   low
    ao22    AO22x1_ASAP7_75t_R    low
    xor2    XOR2x1_ASAP7_75t_R    low
    xnor2   XNOR2x1_ASAP7_75t_R   low
    dff     DFFHQNx1_ASAP7_75t_R  low
    tielo   TIELOx1_ASAP7_75t_R   -
    tiehi   TIEHIx1_ASAP7_75t_R   -
}
set spare_flop dff

set masters {}
set total_width 0
foreach {name master tie} $spare_cells {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "insert_spares: no master $master"
    }
    dict set masters $name $cell
    incr total_width [$cell getWidth]
}

# -----------------------------------------------------------------------------
# Layout of one group
# -----------------------------------------------------------------------------

# The cells are laid out over four rows, left to right, at their offsets from
# the group origin. Detailed placement legalizes them later.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_rows 4
set row_target [expr {($total_width + $group_rows - 1) / $group_rows}]
set offsets {}
set row 0
set x 0
set group_width 0
foreach {name master tie} $spare_cells {
    set width [[dict get $masters $name] getWidth]
    if {$x > 0 && $x + $width > $row_target && $row < $group_rows - 1} {
        incr row
        set x 0
    }
    dict set offsets $name [list $x $row]
    incr x $width
    set group_width [expr {max($group_width, $x)}]
}
set group_width [expr {(($group_width + $site_width - 1) / $site_width) * $site_width}]

# -----------------------------------------------------------------------------
# Rows and blockages
# -----------------------------------------------------------------------------

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Orientations of the group's rows from its lower-left corner, or an empty
# list when a row is missing or the group would touch a blockage.
proc lira_spare_rows {row_spans blocked x y group_width group_rows row_height} {
    set orients {}
    for {set row 0} {$row < $group_rows} {incr row} {
        set bottom [expr {$y + $row * $row_height}]
        if {![dict exists $row_spans $bottom]} {
            return {}
        }
        set orient ""
        foreach span [dict get $row_spans $bottom] {
            lassign $span low high row_orient
            if {$low <= $x && $x + $group_width <= $high} {
                set orient $row_orient
            }
        }
        if {$orient eq ""} {
            return {}
        }
        lappend orients $orient
    }
    set top [expr {$y + $group_rows * $row_height}]
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x1 < $x + $group_width && $y < $y2 && $y1 < $top} {
            return {}
        }
    }
    return $orients
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# 8 x 5 points over the core give a 27.2 x 29.0 um cell, whose half-diagonal
# of 19.9 um leaves 5 um of the 25 um reach for points shifted off a macro.
set columns 8
set grid_rows 5
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $grid_rows}]

# Candidate shifts of the group origin within 25 um, nearest first
set reach [expr {25 * $units}]
set step_x [expr {10 * $site_width}]
set step_y [expr {2 * $row_height}]
set shifts {}
for {set dx [expr {-($reach / $step_x) * $step_x}]} {$dx <= $reach} {incr dx $step_x} {
    for {set dy [expr {-($reach / $step_y) * $step_y}]} {$dy <= $reach} {incr dy $step_y} {
        lappend shifts [list $dx $dy [expr {hypot($dx, $dy)}]]
    }
}
set shifts [lsort -real -index 2 $shifts]

set groups {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set center_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
        set origin_x [expr {[$core xMin] + round(($center_x - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set origin_y [expr {[$core yMin] + round(($center_y - $group_rows * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
        set found 0
        foreach shift $shifts {
            lassign $shift dx dy distance
            set orients [lira_spare_rows $row_spans $blocked [expr {$origin_x + $dx}] \
                [expr {$origin_y + $dy}] $group_width $group_rows $row_height]
            if {[llength $orients]} {
                lappend groups [list $column $grid_row [expr {$origin_x + $dx}] [expr {$origin_y + $dy}] $orients $distance]
                set found 1
                break
            }
        }
        if {!$found} {
            puts "insert_spares: grid point g${column}_${grid_row} has no free rows within 25 um, skipped"
        }
    }
}

# -----------------------------------------------------------------------------
# Clock of the spare flops
# -----------------------------------------------------------------------------

# The ungated registers sit on the clk_core port's net, or behind a buffer
# when the port has been buffered.
set clock_net [[$block findBTerm clk_core] getNet]
for {set hops 0} {$hops < 4} {incr hops} {
    set registers 0
    set buffers {}
    foreach iterm [$clock_net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        } elseif {[regexp {^(BUF|CLKBUF)} $master] && [$iterm isInputSignal]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {$registers || [llength $buffers] != 1} {
        break
    }
    set clock_net [[[lindex $buffers 0] findITerm Y] getNet]
}
if {!$registers} {
    error "insert_spares: no register CLK pin found on the clk_core net or behind its buffer"
}
puts "insert_spares: spare flops clocked from net [$clock_net getName] ($registers register CLK pins)"

# -----------------------------------------------------------------------------
# Cells, ties and supplies
# -----------------------------------------------------------------------------

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
    error "insert_spares: no VDD or VSS net"
}

set spare_total 0
foreach group $groups {
    lassign $group column grid_row origin_x origin_y orients
    set prefix "spare_g${column}_${grid_row}"
    set tie_net(low)  [odb::dbNet_create $block "${prefix}_low"]
    set tie_net(high) [odb::dbNet_create $block "${prefix}_high"]
    foreach {name master tie} $spare_cells {
        set inst [odb::dbInst_create $block [dict get $masters $name] "${prefix}_$name"]
        lassign [dict get $offsets $name] dx row
        $inst setOrient [lindex $orients $row]
        $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$name eq $spare_flop && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net($tie)
            }
        }
        incr spare_total
    }
    [[$block findInst "${prefix}_tielo"] findITerm L] connect $tie_net(low)
    [[$block findInst "${prefix}_tiehi"] findITerm H] connect $tie_net(high)

    # A dont_touch flop on a clock net stops the tree builder (ODB-0370), so
    # the flop stays free and only the other cells and the tie nets are marked.
    foreach {name master tie} $spare_cells {
        if {$name ne $spare_flop} {
            [$block findInst "${prefix}_$name"] setDoNotTouch 1
        }
    }
    $tie_net(low)  setDoNotTouch 1
    $tie_net(high) setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Reach of the groups
# -----------------------------------------------------------------------------

set centroids {}
foreach group $groups {
    lassign $group column grid_row
    set sum_x 0
    set sum_y 0
    foreach {name master tie} $spare_cells {
        set box [[$block findInst "spare_g${column}_${grid_row}_$name"] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [expr {[llength $spare_cells] / 3}]
    lappend centroids [list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
}

set worst 0.0
set worst_cell ""
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW} ||
        [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach centroid $centroids {
        lassign $centroid cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set worst_um [expr {$worst / $units}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set spare_logic [expr {[llength $groups] * ([llength $spare_cells] / 3 - 2)}]
set summary [format "%d groups, %d cells a group, %d cells (%d without ties), %.2f%% of %d logic cells, worst reach %.2f um (%s)" \
    [llength $groups] [expr {[llength $spare_cells] / 3}] $spare_total $spare_logic \
    [expr {100.0 * $spare_logic / $logic_cells}] $logic_cells $worst_um $worst_cell]
puts "insert_spares: $summary"

set report [open [file join $::env(REPORTS_DIR) spare_cells.txt] w]
puts $report "# group origin_x_um origin_y_um centroid_x_um centroid_y_um shift_um"
foreach group $groups centroid $centroids {
    lassign $group column grid_row origin_x origin_y orients distance
    lassign $centroid cx cy
    puts $report [format "spare_g%d_%d %9.3f %9.3f %9.3f %9.3f %6.2f" $column $grid_row \
        [expr {double($origin_x) / $units}] [expr {double($origin_y) / $units}] \
        [expr {$cx / $units}] [expr {$cy / $units}] [expr {$distance / $units}]]
}
puts $report "# $summary"
close $report

if {$worst_um > 25.0} {
    error "insert_spares: $worst_cell lies [format %.2f $worst_um] um from the nearest spare group, more than 25 um"
}
if {$spare_logic < 700} {
    error "insert_spares: only $spare_logic spare cells without ties, fewer than 700"
}
