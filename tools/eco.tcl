# one ECO pass on the routed database: one mode at both corners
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
source [file join [file dirname [info script]] .. flow final_prepare.tcl]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_thread_count $::env(THREADS)

# markers that detailed routing left
set markers [finish_route]
if {$markers > 0} {
    utl::error FLW 931 "$markers routing markers remain after finish_route"
}

# misses before the pass
extract_parasitics -for_timing -ext_model_file $rules
puts "before: $::env(MODE)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on extracted wires
# Fillers come out first so that new and resized cells find room, and go back once the routes are final.
remove_fillers
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin 5 -extract_args "-ext_model_file $rules"
filler_placement $::env(FILLERS)
global_connect
check_placement

# misses after the pass
extract_parasitics -for_timing -ext_model_file $rules
puts "after: $::env(MODE)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1

write_db $::env(ODB_OUT)
