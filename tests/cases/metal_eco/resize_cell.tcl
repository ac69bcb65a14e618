# =============================================================================
# resize_cell.tcl
# A bad metal-only patch: it uses no spare and resizes one base cell
# =============================================================================

# eco/metal_eco.tcl sources a patch in its session and must stop on this one
# with "cell ... was moved or changed", before any wire is touched.
set eco_gates   {}
set eco_rewires {}

set block [ord::get_db_block]
set larger [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
        $inst swapMaster $larger
        puts "resize_cell: [$inst getName] from INVx1 to INVx2"
        break
    }
}
