# Placement reports

set reports $::env(REPORTS_DIR)

# Write the placed design for sign-off and the pictures
write_def $::env(RESULTS_DIR)/3_place.def

# Report setup at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/3_place_hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Count cells by threshold
set counts {R 0 L 0 SL 0}
set std_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "Cells: %d, RVT %d, LVT %d, SLVT %d (%.1f%%), area %.1f um2" $cells [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $std_area]
