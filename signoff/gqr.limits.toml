# Balustrade-GQR, the specification's limits for the one sign-off level

kind = "block"
kit = "asap7"

# twice the planned 48,000 cells: a ceiling, since synthesis settings move the count by half
cells = 96000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"

[timing]
# crossings between clk and reg_clk, and asynchronous inputs
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# capture and staggered shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress, west edge; ready outputs take the same budget
[[timing.port]]
name = ["cmd_*", "prq_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# fill port, north edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# write master, east edge; response inputs take the same budget
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every other port and mode, scan ports included
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one message per cycle from both ports together while descriptors hit
[[goal]]
figure = "bench_hit_msgs_per_cycle"
min = 1.0

# ingress acceptance to write address on a hit, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# outline fixed at RTL freeze: die 231.444 x 176.58 um at 56% utilization, at most 1.4:1
[[goal]]
figure = "die_area_um2"
max = 40869
