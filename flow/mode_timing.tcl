# timing of one mode at one corner
# Before the tree, clocks are ideal and wires estimated; after it, clocks are propagated and the mode's
# port budgets follow the tree. With a SPEF, wires are extracted.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

set report $::env(REPORT)
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
