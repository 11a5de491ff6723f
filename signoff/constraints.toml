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

# Scan data in func
# The scan ports carry no functional data. They keep the 40% of the cycle that the scan budget takes in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]

# Resets
# Each side's reset is asserted at once and released through the reset synchronizer of its own clock.

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so in shift the raw resets still reach only them"

# Scan output of the chain that the APB registers close
# In func the last scan flop's output reaches its scan_out port, which the func constraints time
# against clk. No receiver samples a scan output outside shift, where both clocks run in phase.
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan output of a chain ending on the APB registers; no receiver samples it outside shift, and in shift pclk and clk run in phase on the same edges"

# Handshakes between pclk and clk

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_toggle_q*", "u_cdc.access_request_q*"]
reason = "from pclk: the configuration toggle, which flips once a send, and the access request, held high until its acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.access_acknowledge_q*"]
reason = "from clk: the access acknowledge, a level that follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_q*", "u_apb_reset_sync.stage2_q*"]
reason = "each side sees the other side's synchronized reset, a level of at least 4 pclk periods"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_count_enable_q*", "u_cdc.config_mshr_limit_q*", "u_cdc.access_write_q*", "u_cdc.access_select_q*", "u_cdc.access_write_bit_q*"]
reason = "configuration and access fields held on pclk from the toggle or request onwards, loaded on clk under the synchronized toggle or request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_q*"]
reason = "the 48-bit snapshot held on clk until the next access, loaded on pclk under the synchronized acknowledge"

# The shift phase count reaches pclk_enable_q only while scan_en is high. The crossings search holds
# scan_en at 0 once the scan flops are in, so that path needs no entry, and the shift SDC times it as
# one 2.5 ns period.
