[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Macro power at one access per cycle, which the macros' Liberty views do not give
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x256 = 1.0
