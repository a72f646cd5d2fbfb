# routed database at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] final_prepare.tcl]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_thread_count $::env(THREADS)

# misses before the ECO
extract_parasitics -for_timing -ext_model_file $rules
set report $::env(REPORT)
puts "before"
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

# repair on extracted wires
# Fillers come out first so that new and resized cells find room, and go back once the routes are final.
remove_fillers
repair_routed_timing -setup_margin 0 -hold_margin 5 -extract_args "-ext_model_file $rules"
filler_placement $::env(FILLERS)
global_connect
check_placement

# misses after the ECO
extract_parasitics -for_timing -ext_model_file $rules
puts "after"
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

write_db $::env(ODB_OUT)
write_sdc -no_timestamp $::env(SDC_OUT)
