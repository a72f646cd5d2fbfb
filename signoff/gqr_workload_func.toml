# functional hit workload, 1.5 mW in each memory that reads every cycle
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw = { fakeram7_64x28 = 1.5, fakeram_256x128 = 1.5, fakeram7_128x64 = 1.5, fakeram_32x46 = 1.5, fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5 }
