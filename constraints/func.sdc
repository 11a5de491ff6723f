# Functional mode constraints

# Define the clocks (ps)
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the scan enable low
# scan_en is low in every functional and capture cycle. Holding it opens the five group gates through their
# test pins, so clk and pclk reach every register unchanged, and it parks the scan muxes and the SRAM disables.
set_case_analysis 0 [get_ports scan_en]

# Model the drivers and loads outside
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10% because their Liberty is typical only
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Set a budget as -max, with -min at 0
proc set_port_budget {direction clock budget ports} {
  set_${direction}_delay {*}$clock -max $budget $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

# Request
set_port_budget input $core_clock 375 [get_ports -filter "direction == input" req_*]
set_port_budget output $core_clock 375 [get_ports req_ready]

# Response
set_port_budget output $core_clock 330 [get_ports rsp_*]

# Miss and fill
set_port_budget output $core_clock 455 [get_ports -filter "direction == output" miss_*]
set_port_budget input $core_clock 455 [get_ports miss_ready]
set_port_budget input $core_clock 420 [get_ports fill_*]

# APB
set_port_budget input $apb_clock 4000 [get_ports -filter "direction == input" apb_*]
set_port_budget output $apb_clock 4000 [get_ports -filter "direction == output" apb_*]

# Scan data
# The scan ports carry no functional data. They keep the share of the cycle that the scan budget takes
# in shift (1 ns of 2.5 ns), so the chain ends stay timed and no port is left without a delay.
set_port_budget input $core_clock 333.3 [get_ports scan_in*]
set_port_budget output $core_clock 333.3 [get_ports scan_out*]

# Bound the asynchronous resets
# rst_n and presetn come without a clock and reach only the clear pins of their reset synchronizers.
# The assertion is bounded by one core period and the removal check is dropped, because the release is
# resynchronized inside.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop removal and hold on the raw resets, which the synchronizers retime
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the crossings between clk and pclk
# The clocks are asynchronous. Every crossing lands on a two-flop synchronizer or on a register loaded under a
# synchronized handshake, so the data path is held to one core period and hold is not checked.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk by one core period for the same reason
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from clk to pclk, whose capture edge is unrelated
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from pclk to clk, whose capture edge is unrelated
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
