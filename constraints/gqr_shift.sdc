# clocks
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
create_clock -name reg_clk -period 10000 -waveform {7500 12500} [get_ports reg_clk]

# mode
# Shift mode: each group clock follows its own shift clock and the synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds clk low, both resets inactive and every functional input steady while it shifts;
# the data pins then serve no chain, and an input that feeds several groups has no single shift edge.
set_case_analysis 0 [get_ports clk]
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
set_case_analysis 0 [get_ports {cmd_valid cmd_data[*] prq_valid prq_data[*] fill_req_ready fill_rsp_valid fill_rsp_id[*]
    fill_rsp_data[*] fill_rsp_err axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] reg_req reg_write reg_addr[*]
    reg_wdata[*]}]

source constraints/gqr_margins.sdc
source constraints/gqr_arrival.sdc

# ingress outputs on the first shift clock
set ingress_outputs [get_ports {cmd_ready prq_ready}]
set_output_delay {*}[mean_arrival scan_clk0] -max 4000 $ingress_outputs
set_output_delay {*}[mean_arrival scan_clk0] -min 0 $ingress_outputs

# write master outputs on the second
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
    axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_output_delay {*}[mean_arrival scan_clk1] -max 4000 $axi_outputs
set_output_delay {*}[mean_arrival scan_clk1] -min 0 $axi_outputs

# fill port outputs on the third
set fill_outputs [get_ports {fill_req_valid fill_req_addr[*] fill_req_id[*] fill_rsp_ready}]
set_output_delay {*}[mean_arrival scan_clk2] -max 4000 $fill_outputs
set_output_delay {*}[mean_arrival scan_clk2] -min 0 $fill_outputs

# register port outputs on reg_clk
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_output_delay {*}[mean_arrival reg_clk] -max 4000 $register_outputs
set_output_delay {*}[mean_arrival reg_clk] -min 0 $register_outputs

set scan_port_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3 reg_clk}
source constraints/gqr_scan_ports.sdc
