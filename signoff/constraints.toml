[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports in shift
# The neighbours shift on the same clocks, so these ports get the scan budget of 1 ns in shift.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
