# units against their regions after global placement, then the regions released
# The regions shape global placement only. Repair, legalization and the clock tree add and move cells that
# belong to no unit, and the placer keeps such cells out of every region, so the regions go before them; the
# floorplan check then holds the placed units to the plan.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        set inside 0
        set total 0
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr total
            foreach bound $boxes {
                if {$x >= [$bound xMin] && $x <= [$bound xMax] && $y >= [$bound yMin] && $y <= [$bound yMax]} {
                    incr inside
                    break
                }
            }
        }
        puts [format "%-36s %6d of %6d cells inside %s" [$group getName] $inside $total [$region getName]]
    }
}

foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
