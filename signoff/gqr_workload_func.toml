# functional hit workload, 1.65 mW in each memory that reads every cycle at 1.1 GHz (the specification's "Memories": the energy of 1.5 mW at 1.0 GHz a cycle)
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw = { fakeram7_64x28 = 1.65, fakeram_256x128 = 1.65, fakeram7_128x64 = 1.65, fakeram_32x46 = 1.65, fakeregfile_64x64 = 1.65, fakeregfile_128x64 = 1.65 }
