# Global route overflow check

proc count_overflow {report} {
  set file [open $report]
  set overflow 0
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $file
  return $overflow
}

# Route every net again once the repairs are in
# The incremental routes after the global-route repairs reroute only the nets that changed, and
# leave overflow that a full route of the final netlist clears. The guides are written anew for it.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow [count_overflow $report]
puts "Global route: $overflow overflowing gcell edges after the repairs"
if {$overflow > 0} {
  set report $::env(REPORTS_DIR)/congestion_final.rpt
  global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
  write_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
  set overflow [count_overflow $report]
  puts "Global route: $overflow overflowing gcell edges after a full route"
}

# Stop the flow when overflow is left
# The router accepts a route whose overfull gcell edges still have free tracks, but detailed
# routing is started only from a route without overflow.
if {$overflow > 0 && !([info exists ::env(ALLOW_ROUTE_OVERFLOW)] && $::env(ALLOW_ROUTE_OVERFLOW))} {
  utl::error FLW 990 "Global routing left $overflow overflowing gcell edges."
}
