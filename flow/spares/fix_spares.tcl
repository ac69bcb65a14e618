# =============================================================================
# fix_spares.tcl
# Fix the legalized spare cells in place
# =============================================================================

set spare_fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spare_fixed
    }
}
if {!$spare_fixed} {
    error "fix_spares: no spare_* cell in the block"
}
puts "fix_spares: $spare_fixed spare cells fixed"
