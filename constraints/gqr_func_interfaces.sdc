source constraints/gqr_arrival.sdc

# ingress, west edge
set ingress_inputs [get_ports {cmd_valid cmd_data[*] prq_valid prq_data[*]}]
set ingress_outputs [get_ports {cmd_ready prq_ready}]
set_input_delay {*}[mean_arrival clk] -max 400 $ingress_inputs
set_input_delay {*}[mean_arrival clk] -min 0 $ingress_inputs
set_output_delay {*}[mean_arrival clk] -max 400 $ingress_outputs
set_output_delay {*}[mean_arrival clk] -min 0 $ingress_outputs

# fill port, north edge
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_id[*] fill_rsp_data[*] fill_rsp_err}]
set fill_outputs [get_ports {fill_req_valid fill_req_addr[*] fill_req_id[*] fill_rsp_ready}]
set_input_delay {*}[mean_arrival clk] -max 500 $fill_inputs
set_input_delay {*}[mean_arrival clk] -min 0 $fill_inputs
set_output_delay {*}[mean_arrival clk] -max 450 $fill_outputs
set_output_delay {*}[mean_arrival clk] -min 0 $fill_outputs

# write master, east edge
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
    axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}[mean_arrival clk] -max 550 $axi_inputs
set_input_delay {*}[mean_arrival clk] -min 0 $axi_inputs
set_output_delay {*}[mean_arrival clk] -max 550 $axi_outputs
set_output_delay {*}[mean_arrival clk] -min 0 $axi_outputs

# register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}[mean_arrival reg_clk] -max 2000 $register_inputs
set_input_delay {*}[mean_arrival reg_clk] -min 0 $register_inputs
set_output_delay {*}[mean_arrival reg_clk] -max 2000 $register_outputs
set_output_delay {*}[mean_arrival reg_clk] -min 0 $register_outputs

# crossings between clk and reg_clk
# Request and acknowledge pass two-flop synchronizers and the held data is qualified by them,
# so each crossing is bounded by the crossing limit and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

set scan_port_clocks {clk reg_clk}
source constraints/gqr_scan_ports.sdc
