# the floorplan plan (flow/floorplan_plan.json) as Tcl variables, read once by each step that needs it
if {![info exists ::plan_units]} {
    eval [exec python3 $::env(GQR_PLAN_SCRIPT) $::env(GQR_PLAN)]
}

proc plan_um {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# A plan coordinate, measured from the core's corner, in database units of the die.
proc plan_x {value} {
    return [plan_um [expr {$value + $::plan_offset}]]
}
proc plan_y {value} {
    return [plan_um [expr {$value + $::plan_offset}]]
}
