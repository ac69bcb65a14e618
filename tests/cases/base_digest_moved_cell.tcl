# =============================================================================
# base_digest_moved_cell.tcl
# Bad input for base_compare: one cell moved one site
# =============================================================================

# Usage: LIRA_ODB=<routed.odb> LIRA_BAD_ODB=<copy.odb> openroad -no_splash -exit <this file>
# base_compare.py must fail on the copy's digest, naming part instances.

read_db $::env(LIRA_ODB)
set block [ord::get_db_block]

# The first placed standard cell by name, so that the choice does not depend
# on the order of the database.
set cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
        lappend cells [list [$inst getName] $inst]
    }
}
if {$cells eq ""} {
    puts "FAIL: no placed standard cell in $::env(LIRA_ODB)"
    exit 1
}
set inst [lindex [lsort -index 0 $cells] 0 1]

set site [[$inst getMaster] getSite]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$inst getName] from $x $y to [$inst getLocation]"

write_db $::env(LIRA_BAD_ODB)
