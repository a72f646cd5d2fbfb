# clocks
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
create_clock -name reg_clk -period 5000 -waveform {0 2500} [get_ports reg_clk]

# mode
# Functional mode: the group clocks follow clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The tester holds the shift clocks low outside shift.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

source constraints/gqr_margins.sdc
source constraints/gqr_func_interfaces.sdc
