# Final timing at both corners

set reports $::env(REPORTS_DIR)

# Read the extracted wires at each corner
# ASAP7 has one set of extraction rules, so the same SPEF is read for the slow and the fast corner.
# The stock report reads it once, which leaves fast-corner hold a few picoseconds off sign-off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report setup, hold and the electrical limits
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/6_final_hold_$corner.rpt
}

# Print the worst setup and hold slack of each corner from its report
proc worst_in_report {path} {
  set worst ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  close $file
  return $worst
}
foreach corner {slow fast} {
  puts "Final $corner: setup [worst_in_report $reports/6_final_setup_$corner.rpt] ps,\
    hold [worst_in_report $reports/6_final_hold_$corner.rpt] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_latency -digits 1 > $reports/6_final_latency.rpt
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
