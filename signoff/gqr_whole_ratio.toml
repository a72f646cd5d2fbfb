include = ["signoff/gqr.limits.toml", "signoff/gqr_design.toml", "signoff/gqr_power.toml", "signoff/gqr_coverage.toml",
           "signoff/gqr_workload_func.toml"]
design = "build/whole_ratio/design.json"

# The bench and the RTL of gqr with reg_clk at five periods of clk as the bench runs it (4.55 ns): the bench's errors run assumes that
# the two clocks keep one phase, which the silicon's ratio of 5.5 does not give. This run stands in for the bench,
# coverage and mutants of gqr while that run is open; it is not the sign-off.
[files]
synth = "build/synth/gqr_top.v"
def = "build/flow/results/asap7/gqr/base/6_final.def"
gds = "build/flow/results/asap7/gqr/base/6_final.gds"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot[0]", "axi_awprot[2]", "axi_awqos",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_wlast"]
reason = "every write is one 16-byte beat of INCR burst type at a 16-byte aligned address, with fixed cache and QoS attributes; of the protection bits only bit 1 (Non-secure) follows CTRL.SECURE"
