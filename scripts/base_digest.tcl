# =============================================================================
# base_digest.tcl
# Content digest of a routed lira_oct database
# =============================================================================

# Usage: LIRA_ODB=<db.odb> LIRA_DUMP=<out folder> openroad -no_splash -exit scripts/base_digest.tcl

set parts {instances connections nets special fill floorplan pins obstructions definitions}

# The flow runs no metal fill (USE_FILL is off for ASAP7), so the fill part
# may be empty. Its count of zero still enters the digest.
set may_be_empty {fill}

set start [clock seconds]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {LIRA_ODB LIRA_DUMP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb  $::env(LIRA_ODB)
set dump [file normalize $::env(LIRA_DUMP)]
set work [file join $dump work]

foreach tool {sort sha256sum} {
    if {[auto_execok $tool] eq ""} {
        fail "no $tool on the path"
    }
}

# Clear the previous run first, so that a crash in read_db leaves no digest.
file mkdir $dump
file delete -force $work [file join $dump digest.txt] [file join $dump digest.txt.partial]
foreach part $parts {
    file delete -force [file join $dump $part.txt]
}
file mkdir $work

if {![file isfile $odb]} {
    fail "no database $odb"
}
if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb has no block"
}

# -----------------------------------------------------------------------------
# Record writers
# -----------------------------------------------------------------------------

# Every record begins with its layer, or "-" when it has none. Records go to
# one scratch file per part and layer, which is sorted at the end.
proc emit {part layer record} {
    set key $part,$layer
    if {![info exists ::channels($key)]} {
        set file [file join $::work [expr {$layer eq "-" ? "$part.nolayer" : "$part.$layer"}]]
        set ::channels($key) [open $file w]
        set ::files($key) $file
        set ::counts($key) 0
    }
    puts $::channels($key) "$layer $record"
    incr ::counts($key)
}

proc cut_layer {via} {
    if {![info exists ::cut_layers($via)]} {
        set ::cut_layers($via) -
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                set ::cut_layers($via) [$layer getName]
                break
            }
        }
    }
    return $::cut_layers($via)
}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# -----------------------------------------------------------------------------
# Instances and connections
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    emit instances - "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

foreach net [$block getNets] {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    emit connections - "net $name [$net getSigType] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
    foreach iterm [$net getITerms] {
        emit connections - "pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        emit connections - "port $name [$bterm getName]"
    }
}

# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------

# dbWireDecoder::getRect has reference arguments that Tcl cannot pass, so the
# offsets of a patch rectangle are read from the raw wire. Raw RECT opcodes
# (14, under mask 0x1f) come in the order that the decoder reports them.
proc raw_rects {wire} {
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                               [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    return $rects
}

# A segment is written with its lower end first, so that the direction in
# which the router encoded it does not matter.
proc dump_wire {net decoder} {
    set name [$net getName]
    set wire [$net getWire]
    set rects {}
    set rect_index 0
    set layer -
    set kind wire
    set type -
    set rule -
    set started 0
    $decoder begin $wire

    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set type [$decoder getWireType]
                set kind [lindex {wire wire short virtual} $opcode]
                set rule -
                set started 0
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] x y
                    set ext -
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$started} {
                    if {$x < $last_x || ($x == $last_x && $y < $last_y)} {
                        emit nets $layer "$kind $name $x $y $last_x $last_y $ext $last_ext $type $rule"
                    } else {
                        emit nets $layer "$kind $name $last_x $last_y $x $y $last_ext $ext $type $rule"
                    }
                }
                set last_x $x
                set last_y $y
                set last_ext $ext
                set started 1
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                emit nets [cut_layer $via] "via $name [$via getName] $last_x $last_y"
                set layer [[$decoder getLayer] getName]
                set last_ext -
            }
            8 {
                if {$rect_index == 0} {
                    set rects [raw_rects $wire]
                }
                if {$rect_index >= [llength $rects]} {
                    fail "net $name: more patch rectangles decoded than stored"
                }
                lassign [lindex $rects $rect_index] x1 y1 x2 y2
                incr rect_index
                set x1 [expr {$last_x + $x1}]
                set x2 [expr {$last_x + $x2}]
                set y1 [expr {$last_y + $y1}]
                set y2 [expr {$last_y + $y2}]
                emit nets $layer "rect $name [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]"
            }
            9 - 10 {
                # pin references, kept in connections
            }
            11 {
                set rule [[[$decoder getRule] getNonDefaultRule] getName]
            }
            12 {
                break
            }
            default {
                fail "net $name: wire opcode $opcode is not decoded"
            }
        }
    }
    if {$rect_index != [llength $rects]} {
        fail "net $name: [llength $rects] patch rectangles stored, $rect_index decoded"
    }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dump_wire $net $decoder
    }
}

# -----------------------------------------------------------------------------
# Special wires
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        set type [$swire getWireType]
        foreach sbox [$swire getWires] {
            set shape [$sbox getWireShapeType]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                emit special [cut_layer $via] "via $name $type $shape [$via getName] [box_text $sbox]"
            } else {
                emit special [[$sbox getTechLayer] getName] "wire $name $type $shape [box_text $sbox]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

foreach fill [$block getFills] {
    emit fill [[$fill getTechLayer] getName] "fill [box_text [$fill getRect]] [$fill needsOPC] [$fill maskNumber]"
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

emit floorplan - "die [box_text [$block getDieArea]]"
emit floorplan - "core [box_text [$block getCoreArea]]"

foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    emit floorplan - "row [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]"
}

foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    emit floorplan $layer "track x [$grid getGridX]"
    emit floorplan $layer "track y [$grid getGridY]"
}

# -----------------------------------------------------------------------------
# Block pins
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    emit pins - "term $name [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                emit pins [$layer getName] "shape $name $status [box_text $box]"
            } else {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                emit pins [cut_layer $via] "via $name $status [$via getName] [box_text $box]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Obstructions and blockages
# -----------------------------------------------------------------------------

foreach obstruction [$block getObstructions] {
    set box  [$obstruction getBBox]
    set inst [$obstruction getInstance]
    set width   [expr {[$obstruction hasEffectiveWidth] ? [$obstruction getEffectiveWidth] : "-"}]
    set spacing [expr {[$obstruction hasMinSpacing] ? [$obstruction getMinSpacing] : "-"}]
    emit obstructions [[$box getTechLayer] getName] \
        "obstruction [box_text $box] [expr {$inst eq "NULL" ? "-" : [$inst getName]}] [$obstruction isSlotObstruction] [$obstruction isFillObstruction] [$obstruction isExceptPGNetsObstruction] [$obstruction isPushedDown] $width $spacing"
}

foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    emit obstructions - \
        "blockage [box_text [$blockage getBBox]] [expr {$inst eq "NULL" ? "-" : [$inst getName]}] [$blockage isSoft] [$blockage getMaxDensity] [$blockage isPushedDown]"
}

# -----------------------------------------------------------------------------
# Block vias and non-default rules
# -----------------------------------------------------------------------------

foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        emit definitions [[$box getTechLayer] getName] "via [$via getName] [box_text $box]"
    }
}

set layers [[[ord::get_db] getTech] getLayers]
foreach ndr [$block getNonDefaultRules] {
    foreach layer $layers {
        set rule [$ndr getLayerRule $layer]
        if {$rule ne "NULL"} {
            emit definitions [$layer getName] "rule [$ndr getName] [$rule getWidth] [$rule getSpacing]"
        }
    }
}

# -----------------------------------------------------------------------------
# Sort and sum
# -----------------------------------------------------------------------------

proc sha256 {file} {
    return [lindex [exec sha256sum $file] 0]
}

foreach key [array names channels] {
    close $channels($key)
}

set rows {}
foreach part $parts {
    set total 0
    set layer_rows {}
    set part_file [file join $dump $part.txt]
    set output [open $part_file w]
    fconfigure $output -translation binary

    foreach key [lsort [array names files $part,*]] {
        set layer [lindex [split $key ,] 1]
        set sorted $files($key).sorted

        # GNU sort starts one thread per core unless told otherwise.
        if {[catch {exec env LC_ALL=C sort --parallel=1 -T $work -o $sorted $files($key)} message]} {
            fail "cannot sort $part $layer: $message"
        }
        lappend layer_rows [list $part $layer $counts($key) [sha256 $sorted]]
        incr total $counts($key)
        set input [open $sorted r]
        fconfigure $input -translation binary
        fcopy $input $output
        close $input
        file delete $files($key) $sorted
    }
    close $output

    if {$total == 0 && $part ni $may_be_empty} {
        fail "part $part is empty"
    }
    if {[llength $layer_rows] > 1 || [lindex $layer_rows 0 1] ne "-"} {
        lappend rows {*}$layer_rows
    }
    lappend rows [list $part all $total [sha256 $part_file]]
}

# The overall sum covers the rows in the form "part layer count sha256",
# single-spaced, so that base_compare.py can check a recorded file.
set table [file join $work table.txt]
set output [open $table w]
fconfigure $output -translation binary
foreach row $rows {
    puts $output [join $row " "]
}
close $output
set digest [sha256 $table]

# digest.txt is written under another name and renamed, so that an
# interrupted run leaves none behind.
set output [open [file join $dump digest.txt.partial] w]
puts $output [format "# %-14s %-6s %10s  %s" part layer count sha256]
foreach row $rows {
    lassign $row part layer count sum
    puts $output [format "%-16s %-6s %10d  %s" $part $layer $count $sum]
}
puts $output "BASE_DIGEST $digest"
close $output
file rename -force [file join $dump digest.txt.partial] [file join $dump digest.txt]
file delete -force $work

# Summary
foreach row $rows {
    lassign $row part layer count
    if {$layer eq "all"} {
        puts [format "base_digest: %-14s %10d records" $part $count]
    }
}
puts "base_digest: [expr {[clock seconds] - $start}] s"
puts "BASE_DIGEST $digest"
