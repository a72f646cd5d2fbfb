include = ["signoff/gqr.limits.toml", "signoff/gqr_design.toml", "signoff/gqr_power.toml", "signoff/gqr_coverage.toml",
           "signoff/gqr_workload_$workload.toml"]
design = "design.json"

# The shift mode's constraint audit at the slow corner ran past the standard hour at this size.
patience = 3

# the power workload: func by default, shift with -D workload=shift
[vars]
workload = "func"

[files]
synth = "build/synth/gqr_top.v"
def = "build/flow/results/asap7/gqr/base/6_final.def"
gds = "build/flow/results/asap7/gqr/base/6_final.gds"

# release 3.0's own goals
# The 1.1 GHz speed grade: the locked limit gives the longest period (1.0 ns), and this grade runs clk at 0.909 ns
# at SS, 0.63 V, 100 C (the specification's "Clocks and modes").
[[goal]]
figure = "period_ns"
max = 0.909

# Setup at least +20 ps at SS in every mode: the margin that the grade keeps for the flat timing of the chip, where a
# block's paths read a few picoseconds worse than alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# The floorplan's other goal, every unit in its planned region, is no figure of this run: the floorplan check of the
# test command holds the placed design to flow/floorplan_plan.json.

# constant outputs of release 2.1 and later
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot[0]", "axi_awprot[2]", "axi_awqos",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_wlast"]
reason = "every write is one 16-byte beat of INCR burst type at a 16-byte aligned address, with fixed cache and QoS attributes; of the protection bits only bit 1 (Non-secure) follows CTRL.SECURE"
