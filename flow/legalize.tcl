# LEGAL PLACEMENT
# The legalizer keeps cells of no group out of a region, so cells that the placer or the repair left
# inside one join its group. A few cells that the placer left over an SRAM are far from a free site,
# hence the wide search.
proc legalize {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
    }
    if {[catch {detailed_placement -max_displacement {2000 600}} message]} {
        write_db $::out_dir/legalize_failed.odb
        error $message
    }
}
