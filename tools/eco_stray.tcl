# release 1.1: one pass of the functional ECO on release 1.0's routed database, one mode at both corners
# The first pass (EDITS set) makes the netlist edits; every pass then places, routes and repairs what changed.
# Start cells keep their places and masters: they are locked and set dont_touch before anything moves.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc constraints/gqr_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/final_prepare.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# start cells, named in a file that the first pass writes from the start database
if {[info exists ::env(EDITS)]} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend names [$inst getName]
        }
    }
    set file [open $::env(START_CELLS) w]
    puts $file [join $names \n]
    close $file
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    set file [open $::env(START_NETS) w]
    puts $file [join $names \n]
    close $file
}
set file [open $::env(START_CELLS)]
set start_cells [split [string trim [read $file]] \n]
close $file
set locked 0
set start_state [dict create]
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    dict set start_state $name [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    incr locked
}
utl::info ECO 20 "$locked start cells locked"

# Once the edits are made, no repair may resize or remove a start cell, nor buffer a net that the edits left
# alone: repair then acts only on the new logic and the nets that reach it.
proc keep_start_cells {} {
    set block [ord::get_db_block]
    set kept 0
    foreach name [dict keys $::start_state] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch true
            incr kept
        }
    }
    set file [open $::env(TOUCHED_NETS)]
    set touched [dict create]
    foreach name [split [string trim [read $file]] \n] {
        dict set touched $name 1
    }
    close $file
    set file [open $::env(START_NETS)]
    set names [split [string trim [read $file]] \n]
    close $file
    set held 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $touched $name]} {
            $net setDoNotTouch true
            lappend ::held_nets $net
            incr held
        }
    }
    utl::info ECO 22 "$kept start cells and $held untouched start nets kept as they are"
}
set ::held_nets {}

proc report_pass {label} {
    puts "$label: $::env(MODE)"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

extract_parasitics -for_timing -ext_model_file $rules
report_pass before

# the edits, then the new cells placed and their nets routed
if {[info exists ::env(EDITS)]} {
    follow_edits
    source eco/stray_response.tcl
    set file [open $::env(TOUCHED_NETS) w]
    puts $file [join $::eco_touched_nets \n]
    close $file
    keep_start_cells
    set routed [follow_edits -detailed -extract_args "-ext_model_file $rules"]
    puts "edits routed: $routed"
    set file [open $::env(REMOVED_CELLS) w]
    puts $file [join $::eco_removed \n]
    close $file
}

if {![info exists ::env(EDITS)]} {
    keep_start_cells
}

# repair of what the edits cost, on extracted wires; only new cells and new buffers can change
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin 5 -extract_args "-ext_model_file $rules"
set markers [finish_route]
if {$markers > 0} {
    utl::error ECO 21 "$markers routing markers remain after finish_route"
}
remove_fillers
filler_placement $::env(FILLERS)
global_connect
check_placement

# start cells go back to their own status and dont_touch setting
foreach net $::held_nets {
    $net setDoNotTouch false
}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $state 0]
        $inst setDoNotTouch [lindex $state 1]
    }
}

extract_parasitics -for_timing -ext_model_file $rules
report_pass after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

write_db $::env(ODB_OUT)
