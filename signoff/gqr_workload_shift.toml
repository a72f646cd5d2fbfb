# random scan data at the staggered shift clocks, memories at leakage
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
