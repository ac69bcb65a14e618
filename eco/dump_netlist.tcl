# =============================================================================
# dump_netlist.tcl
# Connectivity and placement of a routed database, one line a cell
# =============================================================================

# Environment: LIRA_ODB (database), LIRA_NETLIST_DUMP (output file)

read_db $::env(LIRA_ODB)
set block [ord::get_db_block]

set out [open $::env(LIRA_NETLIST_DUMP) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set line [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend line "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $out [join $line "\t"]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $out [join [list PORT [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
    }
}
close $out
puts "dump_netlist: [llength [$block getInsts]] instances written"
