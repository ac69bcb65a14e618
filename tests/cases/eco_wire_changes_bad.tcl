# =============================================================================
# eco_wire_changes_bad.tcl
# Bad input for eco_wire_changes: one unlisted net moved a track
# =============================================================================

# Usage: LIRA_AFTER=<eco.odb> LIRA_BAD_ODB=<copy.odb> LIRA_CHANGED=<nets>
#        LIRA_NEIGHBOURS=<nets> LIRA_SWAPPED=<cells> openroad -no_splash -exit <this file>
# eco_wire_changes.tcl must fail on the copy and class the moved net as other.

read_db $::env(LIRA_AFTER)
set block [ord::get_db_block]

set listed [dict create]
foreach variable {LIRA_CHANGED LIRA_NEIGHBOURS LIRA_SWAPPED} {
    set file [open $::env($variable)]
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            dict set listed $line 1
        }
    }
    close $file
}

# -----------------------------------------------------------------------------
# Net to move
# -----------------------------------------------------------------------------

# The first signal net off the lists, with none of its cells swapped and a
# wire of plain paths and vias, which the encoder below rebuilds. A wire with
# a patch rectangle is passed over, since the decoder's getRect takes output
# arguments that Tcl cannot give (the routed database of run 45 has them).
set plain [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT $odb::dbWireDecoder_VIA \
               $odb::dbWireDecoder_TECH_VIA]
set decoder [odb::new_dbWireDecoder]
set chosen ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [dict exists $listed [$net getName]]} {
        continue
    }
    set swapped 0
    foreach iterm [$net getITerms] {
        if {[dict exists $listed [[$iterm getInst] getName]]} {
            set swapped 1
        }
    }
    if {$swapped} {
        continue
    }
    set steps {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni $plain} {
            set steps {}
            break
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH     { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT    { lappend steps [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_VIA      { lappend steps [list via [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend steps [list tech_via [$decoder getTechVia]] }
    }
    if {[llength $steps] >= 6} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} {
    error "eco_wire_changes_bad: no net to move"
}

# -----------------------------------------------------------------------------
# Move one track north
# -----------------------------------------------------------------------------

set pitch [[[[ord::get_db] getTech] findLayer M2] getPitch]
odb::dbWire_destroy [$chosen getWire]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $chosen]
foreach step $steps {
    switch [lindex $step 0] {
        path     { $encoder newPath [lindex $step 1] [lindex $step 2] }
        point    { $encoder addPoint [lindex $step 1] [expr {[lindex $step 2] + $pitch}] }
        via      { $encoder addVia [lindex $step 1] }
        tech_via { $encoder addTechVia [lindex $step 1] }
    }
}
$encoder end

write_db $::env(LIRA_BAD_ODB)
puts "eco_wire_changes_bad: net [$chosen getName] moved $pitch dbu north"
