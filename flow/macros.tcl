# memories
# Each memory stands where the floorplan plan puts it (specification, section "Floorplan"): the tall data
# memories on the south edge with their tags above them, their pins (west edge, M4; east once mirrored) facing
# the logic that serves them; the staging memories on the west edge facing ingress; the queue-state memories
# facing the queue writer under the east pins; the stage-2 memory inside the stage-2 cache's region.
source $::env(GQR_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}

foreach {wrapper place} $::plan_memories {
    lassign $place x y orientation
    set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] "$wrapper.*"]
    if {[llength $found] != 1} {
        utl::error FLW 911 "wrapper $wrapper holds [llength $found] memories, not one"
    }
    place_macro -macro_name [lindex $found 0] \
        -location [list [expr {$x + $::plan_offset}] [expr {$y + $::plan_offset}]] -orientation $orientation
}

foreach inst $memories {
    if {![$inst isPlaced]} {
        utl::error FLW 912 "memory [$inst getName] has no place in the floorplan"
    }
    $inst setPlacementStatus FIRM
}
