foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc constraints/gqr_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set groups {
    ingress_in     in  {cmd_valid cmd_data[*] prq_valid prq_data[*]}
    ingress_out    out {cmd_ready prq_ready}
    fill_in        in  {fill_req_ready fill_rsp_valid fill_rsp_id[*] fill_rsp_data[*] fill_rsp_err}
    fill_out       out {fill_req_valid fill_req_addr[*] fill_req_id[*] fill_rsp_ready}
    axi_in         in  {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}
    axi_out        out {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready}
    register_in    in  {reg_req reg_write reg_addr[*] reg_wdata[*]}
    register_out   out {reg_ack reg_rdata[*] reg_err}
}

proc worst {direction ports kind} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay $kind -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $kind -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
        return [list none none none]
    }
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    return [list $slack $from $to]
}

set out [open $::env(REPORT) w]
puts $out "group\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    lassign [worst $direction $ports max] setup setup_from setup_to
    lassign [worst $direction $ports min] hold hold_from hold_to
    puts $out "$name\t$setup\t$setup_from\t$setup_to\t$hold\t$hold_from\t$hold_to"
}
close $out
