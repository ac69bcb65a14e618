# =============================================================================
# make_one_gate_patch.tcl
# Metal-only patch of the one-gate change on a base
# =============================================================================

# Environment: LIRA_ODB (the base of make eco), LIRA_PATCH (patch written).
# The change of one_gate_rtl.patch ANDs ack_in_ready with ack_in_valid at the
# port. A spare AND2 beside the port's output buffer takes the old port net
# and the buffered ack_in_valid, and the buffer moves onto its output. The
# names of the buffers and nets differ from base to base, so they are found
# here and written out as a fixed patch.

read_db $::env(LIRA_ODB)
set block [ord::get_db_block]

proc port_cell {block port direction} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {($direction eq "output" && $pin eq "Y") || ($direction eq "input" && $pin eq "A")} {
            return [$iterm getInst]
        }
    }
    error "make_one_gate_patch: no port buffer on $port"
}

set ready_buffer [port_cell $block ack_in_ready output]
set valid_buffer [port_cell $block ack_in_valid input]
set old_net   [[[$ready_buffer findITerm A] getNet] getName]
set valid_net [[[$valid_buffer findITerm Y] getNet] getName]

# Nearest unused spare AND2 to the output buffer
lassign [$ready_buffer getLocation] bx by
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_\d+_and2[ab]$} [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [$inst getName] $distance]
    }
}
if {$best eq ""} {
    error "make_one_gate_patch: no free spare AND2"
}
lassign $best spare distance
set units [$block getDbUnitsPerMicron]

set out [open $::env(LIRA_PATCH) w]
puts $out "# One-gate change: ack_in_ready is also held low while ack_in_valid is low."
puts $out "# Written by tests/cases/metal_eco/make_one_gate_patch.tcl from [file tail $::env(LIRA_ODB)]."
puts $out "set eco_gates {"
puts $out "    {{$spare} {eco_ack_in_ready} {{A {$old_net}} {B {$valid_net}}} AND2 {ack_in_ready and ack_in_valid}}"
puts $out "}"
puts $out "set eco_rewires {"
puts $out "    {{[$ready_buffer getName]} A {$old_net} {eco_ack_in_ready}}"
puts $out "}"
close $out
puts [format "make_one_gate_patch: %s, %.1f um from %s; %s and %s" $spare [expr {$distance / double($units)}] \
          [$ready_buffer getName] $old_net $valid_net]
