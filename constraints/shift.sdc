# Scan shift constraints

# Define the shift clocks (ps)
# The test clock controller drives clk and pclk at 400 MHz, in phase. Capture runs on the functional
# clocks with scan_en low, so the func mode times it.
create_clock -name clk -period 2500 [get_ports clk]
create_clock -name pclk -period 2500 [get_ports pclk]

# Find a group gate output by its instance name
# The pattern is matched against the full name, so the hierarchical and the flattened netlists both serve.
proc group_gate_output {pattern} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[regexp "u_test_clock\\W+${pattern}\\W+u_icg\$" [get_full_name $cell]]} {
      lappend found [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $found] != 1} {
    error "group gate $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

# Generate the group clocks
# Group g passes the high phase of clk cycle 4k+g, so it rises on master edge 2g+1, falls on 2g+2
# and repeats every 10 ns.
create_generated_clock -name clk_g0 -source [get_ports clk] -master_clock clk -edges {1 2 9} \
  [group_gate_output {g_group\W+0\W+u_gate}]
# Group 1 rises on the second shift edge of each four
create_generated_clock -name clk_g1 -source [get_ports clk] -master_clock clk -edges {3 4 11} \
  [group_gate_output {g_group\W+1\W+u_gate}]
# Group 2 rises on the third shift edge of each four
create_generated_clock -name clk_g2 -source [get_ports clk] -master_clock clk -edges {5 6 13} \
  [group_gate_output {g_group\W+2\W+u_gate}]
# Group 3 rises on the fourth shift edge of each four
create_generated_clock -name clk_g3 -source [get_ports clk] -master_clock clk -edges {7 8 15} \
  [group_gate_output {g_group\W+3\W+u_gate}]
# The APB registers shift with group 3 on pclk
# The layout adds a lockup latch where a group 3 chain passes from clk to pclk registers. It hangs on the
# group 3 gate's output and needs no constraint of its own.
create_generated_clock -name pclk_g3 -source [get_ports pclk] -master_clock pclk -edges {7 8 15} \
  [group_gate_output {u_pclk_gate}]

# Add the clock uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set shift_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Set a budget as -max, with -min at 0
proc set_port_budget {direction clock budget ports args} {
  set_${direction}_delay {*}$clock {*}$args -max $budget $ports
  set_${direction}_delay {*}$clock {*}$args -min 0 $ports
}

# Scan
# scan_en has no case analysis here, so that the flow repairs hold on the shift paths. The tester drives
# the scan ports in step with both shift clocks, and group 3 chains hold pclk registers, so every scan
# port is timed against pclk as well.
set scan_inputs [get_ports {scan_en scan_in*}]
set_port_budget input $shift_clock 1000 $scan_inputs
set_port_budget input $apb_clock 1000 $scan_inputs -add_delay
set_port_budget output $shift_clock 1000 [get_ports scan_out*]
set_port_budget output $apb_clock 1000 [get_ports scan_out*] -add_delay

# Hold the functional ports to the scan budget
# The neighbours shift on the same clocks, so every other port gets 1 ns as well and no path is left untimed.
set_port_budget input $shift_clock 1000 [get_ports -filter "direction == input" {req_* miss_* fill_*}]
set_port_budget output $shift_clock 1000 [get_ports {req_* rsp_* miss_*} -filter "direction == output"]
set_port_budget input $apb_clock 1000 [get_ports -filter "direction == input" apb_*]
set_port_budget output $apb_clock 1000 [get_ports -filter "direction == output" apb_*]

# Bound the asynchronous resets
# rst_n and presetn come without a clock and reach only the clear pins of their reset synchronizers.
# The assertion is bounded by one core period and the removal check is dropped, because the release is
# resynchronized inside.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop removal and hold on the raw resets, which the synchronizers retime
set_false_path -hold -from [get_ports {rst_n presetn}]
