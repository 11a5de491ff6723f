# Equivalence job file

proc name_list {names} {
  set quoted {}
  foreach name $names {
    lappend quoted '$name'
  }
  return "\[[join $quoted {, }]\]"
}

set job_file [lindex $argv 0]
set top $::env(EQUIV_TOP)
set job [open $job_file w]

# Reference and netlist, both in the folder below
# A netlist may stand in for the reference, and then it is read like the netlist.
set golden_netlist [expr {[info exists ::env(EQUIV_GOLDEN)] ? $::env(EQUIV_GOLDEN) : ""}]
puts $job "input_paths:"
if {$golden_netlist eq ""} {
  puts $job "  - [name_list {in/ref.v in/ref.v.boxes}]"
  puts $job "  - [name_list {in/net.v in/ref.v.boxes}]"
} else {
  puts $job "  - [name_list [list $golden_netlist]]"
  puts $job "  - [name_list {in/net.v}]"
}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [name_list $::env(EQUIV_LIBERTY)]"

# Claim
# An x of the RTL (an array read past its end) may take any value, because synthesis is free to
# choose one. With two asynchronous clocks the pulse and crossing rule cannot hold, so it is off.
puts $job "mode: replace"
if {$golden_netlist eq ""} {
  puts $job "golden_x: dont_care"
  puts $job "coarse_cells: true"
}
puts $job "clock: [name_list $::env(EQUIV_CLOCKS)]"
puts $job "control_rule: off"
set constants {}
foreach constant $::env(EQUIV_CONSTANTS) {
  lassign [split $constant =] name value
  lappend constants "$name: $value"
}
if {[llength $constants] > 0} {
  puts $job "constants: \{[join $constants {, }]\}"
}

# Let the clock gates settle
# A macro on a group gate keeps the gate's latch as state, and its power-up value differs from gate
# to gate. One round of both clocks and one clk tick, which are not compared, open every gate.
if {[info exists ::env(EQUIV_SETTLE)] && $::env(EQUIV_SETTLE) ne ""} {
  puts $job "settle_ticks: $::env(EQUIV_SETTLE)"
  puts $job "settle_on: each_clock"
}

# Search and budgets
if {$golden_netlist eq ""} {
  puts $job "hints: [name_list $::env(EQUIV_HINTS)]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "Equivalence job: $job_file"
