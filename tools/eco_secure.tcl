# release 2.1 on release 2.0's final database: the spare cells take the connections of the table, and only the
# nets that change are routed again
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc constraints/gqr_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc count_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        incr count
    }
    return $count
}
set cells_before [count_cells $block]

# timing before the edits
extract_parasitics -for_timing -ext_model_file $rules
puts "before: func"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The session opens before the edits, so that the router sees which nets they touch.
follow_edits

# connections of the table
set table [open $::env(CONNECTIONS)]
gets $table
set touched {}
set changed {}
set created {}
while {[gets $table line] >= 0} {
    lassign [split $line \t] inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 961 "$inst_name has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    if {$net_name ne "-"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend created $net_name
        }
        $iterm connect $net
        lappend changed $net_name
    }
    $inst setDoNotTouch $kept
}
close $table

# Nets that the edits leave with a driver alone are those of the ties of the spares taken. The ties stay on them,
# so that every cell keeps a connection, and the router takes their wires off.
set freed {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        lappend freed $name
    }
}
set routed {}
foreach name [lsort -unique [concat $changed $touched]] {
    if {[lsearch -exact $freed $name] < 0} {
        lappend routed $name
    }
}
puts "eco: [llength $routed] nets connected anew, [llength $freed] tie nets left without a load"

# New wires stay on the layers of ECO_LAYERS. A net that gains or loses a pin may also keep the higher layers that
# its wires take in the start database (the table of START_NETS), so that the router need not take those wires off.
lassign [split $::env(ECO_LAYERS) -] bottom top
set start_top {}
set start [open $::env(START_NETS)]
gets $start
while {[gets $start line] >= 0} {
    set fields [split $line \t]
    set highest 0
    foreach layer [lindex $fields end] {
        set highest [expr {max($highest, [string range $layer 1 end])}]
    }
    dict set start_top [lindex $fields 0] $highest
}
close $start
foreach name $routed {
    set highest [string range $top 1 end]
    if {[dict exists $start_top $name]} {
        set highest [expr {max($highest, [dict get $start_top $name])}]
    }
    set_net_routing -layers $bottom-M$highest [get_nets [regsub -all {([][])} $name {\\\1}]]
}
set result [follow_edits -detailed -route_args "-skip_antennas"]
puts "eco: $result"
set markers [finish_route]
if {$markers > 0} {
    utl::error FLW 962 "$markers routing markers remain after the ECO"
}
set faults [check_wiring]
if {$faults > 0} {
    utl::error FLW 963 "$faults wiring faults after the ECO"
}
set cells_after [count_cells $block]
if {$cells_after != $cells_before} {
    utl::error FLW 964 "the ECO changed the cell count from $cells_before to $cells_after"
}

# timing after the edits, on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
puts "after: func"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach net {secure_next access_err_next access_rdata1_next secure_east3 axi_awprot[1]} {
    report_checks -through [get_nets $net] -path_delay max -digits 1 -fields {slew cap fanout}
    report_checks -through [get_nets $net] -path_delay min -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ODB_OUT)
