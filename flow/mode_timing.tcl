# timing of one mode at the slow corner, on a placed database with ideal clocks and estimated wires
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
