# constraints with the tree built
# Port delays are set against the registers' mean clock arrival, which exists only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(GQR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper

# a buffer between every data input and its logic
# Pin swaps in the repair can move a gate's input onto a port's net beside the port's buffer. Such a port gets a
# buffer of its own ahead of all its loads, since sign-off wants a buffer between each port and its logic.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    puts "port [get_name $port]: [llength $loads] loads, buffered again"
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
