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

# release 2.0's own goals
# The floorplan laid out from the data flow is to buy 5% of the period: setup at least +50 ps at SS in every mode
# (release 1.1 had +33.2 ps). Its other goal, every unit in its planned region, is no figure of this run: the
# floorplan check of the test command holds the placed design to flow/floorplan_plan.json.
[[goal]]
figure = "setup_slack_ns"
min = 0.050

# constant outputs of release 2.0
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_wlast"]
reason = "every write is one 16-byte beat of INCR burst type at a 16-byte aligned address, with fixed cache, protection and QoS attributes"

