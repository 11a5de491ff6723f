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
# The router writes the congestion markers that the database holds into its report, and a route
# without overflow stores none, so the markers of the routes before it are removed first. Otherwise
# the report of a clean route repeats the edges of the last incremental route.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# Leave an empty report for a route without overflow, for which the router writes none
if {![file exists $report]} {
  close [open $report w]
}
set overflow [count_overflow $report]
puts "Global route: $overflow overflowing gcell edges after a full route"

# Stop the flow on more overflow than the waiver allows
# The router accepts a route whose overfull gcell edges still have free tracks, but detailed
# routing is started only from a route without overflow, or within the waiver that flow/config.mk
# takes from the pending list.
set waiver 0
if {[info exists ::env(ROUTE_OVERFLOW_WAIVER)] && $::env(ROUTE_OVERFLOW_WAIVER) ne ""} {
  set waiver $::env(ROUTE_OVERFLOW_WAIVER)
}
if {![string is digit -strict $waiver]} {
  utl::error FLW 991 "The overflow waiver '$waiver' is not a count of gcell edges."
}
if {$overflow > $waiver} {
  utl::error FLW 990 "Global routing left $overflow overflowing gcell edges, over the waiver of $waiver."
}
