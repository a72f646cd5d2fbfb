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

