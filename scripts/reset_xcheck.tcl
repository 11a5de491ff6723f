# Four-state reset check of the RTL and a netlist

package require json
set root [file normalize [file dirname [info script]]/..]
source $root/scripts/sim_helpers.tcl

if {[llength $argv] != 1} {
  puts "usage: reset_xcheck.tcl NETLIST"
  exit 2
}
set netlist [file normalize [lindex $argv 0]]
set work $root/build/scan/reset
file mkdir $work
require_file $netlist "reset check"

# Collect the sources
set in [open $root/design.json]
set design [json::json2dict [read $in]]
close $in
set rtl_files {}
foreach file [dict get $design files] {
  lappend rtl_files $root/$file
}
set macro_models [lsort [glob $root/tb/macros/*.sv]]
set bench $root/scripts/reset_xcheck_tb.sv

# Run the RTL, then the netlist
# The RTL takes the kit's clock gate cell too, which the clock gate wrapper instantiates.
set cells [write_cell_models $work/cells]
set runs [list rtl [concat [list $cells] $rtl_files $macro_models [list $bench]] \
              netlist [concat [list $cells $netlist] $macro_models [list $bench]]]
set failed {}
foreach {name files} $runs {
  set file_list $work/$name.f
  set out [open $file_list w]
  foreach incdir [dict get $design inc] {
    puts $out "+incdir+$root/$incdir"
  }
  puts $out [join $files \n]
  close $out
  puts "reset check: $name, [llength $files] files"
  if {[run_simulation RESET_SIM $file_list $work/$name.log "RESET CHECK PASS"]} {
    puts "reset check: $name passed"
  } else {
    puts "reset check: $name FAILED, log in $work/$name.log"
    lappend failed $name
  }
}

if {[llength $failed] > 0} {
  puts "reset check: FAIL ([join $failed {, }])"
  exit 1
}
puts "reset check: PASS (RTL and [file tail $netlist])"
