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

# Release 2.1 is a metal-only change of release 2.0's routed database: the base layers, ports, pins, outline and
# clock tree stay, and so do the metal layers above the ones that the new wires take.
[frozen]
start = "build/flow/results/asap7/gqr/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# release 2.1's own goals
# setup as release 2.0's goal
[[goal]]
figure = "setup_slack_ns"
min = 0.050

# spares take the change: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the plan's nets: 18 routed new nets, 13 existing nets that gain or lose a pin, the port's net and the 21 tie nets that the
# spares taken free
[[goal]]
figure = "nets_rerouted"
max = 53

# constant outputs of release 2.1
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot[0]", "axi_awprot[2]", "axi_awqos",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_wlast"]
reason = "every write is one 16-byte beat of INCR burst type at a 16-byte aligned address, with fixed cache and QoS attributes; of the protection bits only bit 1 (Non-secure) follows CTRL.SECURE"

