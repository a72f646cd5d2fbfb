include = ["signoff/gqr.limits.toml", "signoff/gqr_design.toml", "signoff/gqr_power.toml", "signoff/gqr_coverage.toml",
           "signoff/gqr_workload_$workload.toml"]
name = "gqr"
design = "$eco/design.json"

# The shift mode's constraint audit at the slow corner ran past the standard hour at this size.
patience = 3

# release 2.1: the ECO's sources and layout under $eco; the power workload as for release 2.0
[vars]
eco = "build/eco"
workload = "func"

[files]
synth = "$eco/synth/gqr_top.v"
def = "$eco/flow/results/asap7/gqr/base/6_final.def"
gds = "$eco/flow/results/asap7/gqr/base/6_final.gds"

[[goal]]
figure = "setup_slack_ns"
min = 0.050

# constant outputs of release 2.1
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot[0]", "axi_awprot[2]", "axi_awqos",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_wlast"]
reason = "every write is one 16-byte beat of INCR burst type at a 16-byte aligned address, with fixed cache and QoS attributes; of the protection bits only bit 1 (Non-secure) follows CTRL.SECURE"

