[power]
mode = "shift"
workload = "test=shift_workload +period_ns=2.5"
from_ns = "shift_power_from_ns"
to_ns = "shift_power_to_ns"
