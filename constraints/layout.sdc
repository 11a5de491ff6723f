# Layout constraints

# Read the functional constraints
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Free the scan enable
# The layout repairs hold on the shift paths in the same pass as on the functional ones, so scan_en
# loses its case analysis here. Its input delay is 0 against both clocks, which leaves the enable
# tree one core period, less than the 1.5 ns that the shift budget gives it. Sign-off holds scan_en
# by case analysis in func and times it with the shift budget in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 0 [get_ports scan_en] -add_delay
set_input_delay {*}$apb_clock -min 0 [get_ports scan_en] -add_delay
