# random scan data at the staggered shift clocks, memories at leakage; reg_clk at the shift mode's 10 ns
[power]
mode = "shift"
workload = "test=shift +reg_period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
