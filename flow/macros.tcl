# memories
# Lower-left corners are measured from the core's corner on the first cut's core of 180 x 136 um and
# stretched to the core's size; memories that abut keep their offsets. The tall memories stand on the
# south edge in facing pairs with their pins (west edge, M4) towards the logic that serves them.
set placements {
    u_st_data  {32 0}      R0
    u_st_tag0  {32 84}     R0
    u_st_tag1  {32 90}     R0
    u_cd_data0 {64 0}      MY
    u_cd_tag0  {64 84}     MY
    u_cd_data1 {98 0}      R0
    u_cd_tag1  {98 84}     R0
    u_stg0     {140 0}     R0
    u_stg1     {140 33.6}  R0
    u_qs0      {140 67.2}  R0
    u_qs1      {140 95.2}  R0
    u_s2_data  {110 118}   R0
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set stretch_x [expr {[ord::dbu_to_microns [$core dx]] / 180.0}]
set stretch_y [expr {[ord::dbu_to_microns [$core dy]] / 136.0}]
set abutting {u_st_tag0 u_st_tag1 u_cd_tag0 u_cd_tag1 u_stg1 u_qs0 u_qs1}

# Stacked memories stand 1.08 um apart, and the lowest 1.08 um above the core's edge: the first and last
# pins of a memory sit at its edge, and the router can't reach them against a neighbour's obstruction.
set gap 1.08
set stack_level {u_st_tag0 1 u_st_tag1 2 u_cd_tag0 1 u_cd_tag1 1 u_stg1 1 u_qs0 2 u_qs1 3}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}

foreach {wrapper corner orientation} $placements {
    set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] "$wrapper.*"]
    if {[llength $found] != 1} {
        utl::error FLW 911 "wrapper $wrapper holds [llength $found] memories, not one"
    }
    lassign $corner x y
    set x [expr {$x * $stretch_x}]
    if {$wrapper ni $abutting} {
        set y [expr {$y * $stretch_y}]
    }
    set level [expr {[dict exists $stack_level $wrapper] ? [dict get $stack_level $wrapper] : 0}]
    set y [expr {$y + ($level + 1) * $gap}]
    place_macro -macro_name [lindex $found 0] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation
}

foreach inst $memories {
    if {![$inst isPlaced]} {
        utl::error FLW 912 "memory [$inst getName] has no place in the floorplan"
    }
    $inst setPlacementStatus FIRM
}
