[power]
mode = "shift"
workload = "test=shift_workload"
from_ns = "shift_power_from_ns"
to_ns = "shift_power_to_ns"
