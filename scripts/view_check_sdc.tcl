# Hand-off constraints read back

foreach name {VIEW_NETLIST VIEW_LIBS VIEW_SPEF VIEW_HANDOFF_SDC VIEW_BLOCK VIEW_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc check: $name is not set"
    exit 1
  }
}
set label "sdc check [file rootname [file tail $::env(VIEW_BLOCK)]]"

# Read the hand-off netlist and parasitics with one corner's libraries
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design tanglang_l1t
read_sdc $::env(VIEW_HANDOFF_SDC)
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    puts "$label: $command is defined, so the constraints did not read alone"
    exit 1
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)
puts "$label: read [file tail $::env(VIEW_HANDOFF_SDC)] with [file tail $::env(VIEW_NETLIST)] and [file tail $::env(VIEW_SPEF)]"

# Compare the worst slacks with the block's own constraints
set block [open $::env(VIEW_BLOCK)]
set original {}
while {[gets $block line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    dict set original [lindex $fields 1] [lindex $fields 2]
  }
}
close $block
set misses 0
foreach {check side} {setup max hold min} {
  if {![dict exists $original $check]} {
    puts "$label: no worst $check slack in [file tail $::env(VIEW_BLOCK)]"
    exit 1
  }
  set handoff [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  set block_slack [dict get $original $check]
  set difference [format %.3f [expr {$handoff - $block_slack}]]
  puts "$label: worst $check $handoff ps with the hand-off constraints, $block_slack ps with the block's own, difference $difference ps"
  if {abs($difference) > $::env(VIEW_TOLERANCE)} {
    puts "$label: MISS worst $check differs by more than $::env(VIEW_TOLERANCE) ps"
    incr misses
  }
}
if {$misses > 0} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
exit 0
