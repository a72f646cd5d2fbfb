# clocks
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
create_clock -name reg_clk -period 5000 -waveform {0 2500} [get_ports reg_clk]

# mode
# Functional mode: the group clocks follow clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The tester holds the shift clocks low outside shift.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

source constraints/gqr_margins.sdc
source constraints/gqr_func_interfaces.sdc

# resets
# rst_n and reg_rst_n are asynchronous at the ports and enter through two-flop synchronizers, so
# they are timed from the clock edge itself, bounded by the crossing limit, and have no hold check.
set_input_delay {*}[mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[mean_arrival reg_clk] 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
