# clocks
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
create_clock -name reg_clk -period 5000 -waveform {0 2500} [get_ports reg_clk]
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
create_clock -name reg_clk_shift -period 10000 -waveform {7500 12500} -add [get_ports reg_clk]

# modes
# Layout times the functional and shift clocks in one session with scan_en and test_mode free, so that
# repair covers both; the group multiplexers pass either clk or a shift clock, never both.
set_clock_groups -physically_exclusive -group {clk reg_clk} \
    -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3 reg_clk_shift}

source constraints/gqr_margins.sdc
source constraints/gqr_func_interfaces.sdc

# port hold margin
# With both corners loaded, one reference register serves the port budgets at both, and at the fast corner
# alone, as sign-off times it, the reference can arrive some picoseconds earlier. Layout asks 15 ps more hold
# at the functional and scan inputs.
set_input_delay {*}[mean_arrival clk] -min -15 [concat $ingress_inputs $fill_inputs $axi_inputs]
set_input_delay {*}[mean_arrival reg_clk] -min -15 $register_inputs
foreach port [get_ports {scan_in[*]}] {
    set clock [scan_port_clock [register_clock_pins [get_fanout -from $port -endpoints_only]]]
    set_input_delay {*}[mean_arrival $clock] -min -15 $port
}

# resets
# Capture mode times the reset ports as clocked inputs with a hold check, so layout keeps that check
# and bounds setup by the crossing limit as the functional mode does.
set_input_delay {*}[mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[mean_arrival reg_clk] 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[mean_arrival clk] -max 400 $test_controls
set_input_delay {*}[mean_arrival clk] -min 0 $test_controls
# scan_en and test_mode change only while the tester holds the clocks, so their trees get one reg_clk period
# (5.5 cycles of clk) into either domain and no hold check. Every sign-off mode holds both constant.
set_max_delay 5000 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls
