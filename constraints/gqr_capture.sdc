# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {5000 10000} [get_ports reg_clk]

# mode
# Capture mode: the group clocks follow clk and the synchronizers are bypassed by the reset ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds the shift clocks low outside shift.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

source constraints/gqr_margins.sdc
source constraints/gqr_arrival.sdc

# functional ports on clk
set core_inputs [get_ports {rst_n cmd_valid cmd_data[*] prq_valid prq_data[*] fill_req_ready fill_rsp_valid fill_rsp_id[*]
    fill_rsp_data[*] fill_rsp_err axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set core_outputs [get_ports {cmd_ready prq_ready fill_req_valid fill_req_addr[*] fill_req_id[*] fill_rsp_ready axi_awvalid
    axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*]
    axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}[mean_arrival clk] -max 4000 $core_inputs
set_input_delay {*}[mean_arrival clk] -min 0 $core_inputs
set_output_delay {*}[mean_arrival clk] -max 4000 $core_outputs
set_output_delay {*}[mean_arrival clk] -min 0 $core_outputs

# register port on reg_clk
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}[mean_arrival reg_clk] -max 4000 $register_inputs
set_input_delay {*}[mean_arrival reg_clk] -min 0 $register_inputs
set_output_delay {*}[mean_arrival reg_clk] -max 4000 $register_outputs
set_output_delay {*}[mean_arrival reg_clk] -min 0 $register_outputs

set scan_port_clocks {clk reg_clk}
source constraints/gqr_scan_ports.sdc
