# constraints with the tree built
# Port delays are set against the registers' mean clock arrival, which exists only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(GQR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
