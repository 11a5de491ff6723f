# Port delays of the block, as the timing models see them

foreach name {VIEW_LEFS VIEW_LIBS VIEW_DEF VIEW_SPEF VIEW_SDC VIEW_ROOT VIEW_OUT VIEW_RESOLVED VIEW_PINS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "block timing: $name is not set"
    exit 1
  }
}
set label "block timing [file rootname [file tail $::env(VIEW_OUT)]]"

# Read the routed layout with one corner's libraries
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
puts "$label: read [file tail $::env(VIEW_DEF)] and [file tail $::env(VIEW_SPEF)]"

# Source the mode's constraints as the timing models were written from them
# These are the mode's constraints without set_driving_cell, as for the models. The port budgets count
# from the mean clock arrival, which the constraints ask of the built tree. The parasitics are read
# again afterwards, because a load set after the first arrival query is otherwise timed on the reduced
# nets of the first read.
set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEW_ROOT)
source $::env(VIEW_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)

# Write the worst slacks
proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}
set out [open $::env(VIEW_OUT) w]
set setup [picoseconds [sta::worst_slack_cmd max]]
set hold [picoseconds [sta::worst_slack_cmd min]]
puts $out "worst\tsetup\t$setup"
puts $out "worst\thold\t$hold"
puts "$label: worst setup $setup ps, hold $hold ps"

# Write the constraints as resolved here, for the model check to take the same clocks and loads
write_sdc -no_timestamp -digits 6 $::env(VIEW_RESOLVED)
set resolved [open $::env(VIEW_RESOLVED)]
set commands [split [string map [list "\\\n" " "] [read $resolved]] \n]
close $resolved

# Find the clock arrival at each reference register, midway between early and late
# This is the arrival that the mean of the constraints counts from.
set arrivals {}
foreach command $commands {
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> name] || [dict exists $arrivals $name]} {
    continue
  }
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      puts "$label: no clock arrival at $name"
      exit 1
    }
    lappend times [picoseconds [$path arrival]]
  }
  dict set arrivals $name [format %.3f [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
  puts $out "reference\t$name\t[join $times \t]\t[dict get $arrivals $name]"
  puts "$label: reference $name, late [lindex $times 0] ps, early [lindex $times 1] ps"
}

# Count every port delay from the clock at the block pin
# The level above times the model against the clock at its pin, so the block is timed with the same
# delays: each budget plus the reference arrival at an input, less it at an output. OpenROAD refuses
# to replace a delay given with a reference register, so the rewritten constraints are timed in a
# session of their own, and the check sets exactly these delays around the model.
set pins [open $::env(VIEW_PINS_SDC) w]
set delays 0
foreach command $commands {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
        $command -> direction delay clock side port]} {
    if {[regexp {\-reference_pin} $command]} {
      puts "$label: cannot rewrite '$command'"
      exit 1
    }
    puts $pins $command
    continue
  }
  set reference 0.0
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> name]} {
    set reference [dict get $arrivals $name]
  }
  set budget [format %.3f [expr {$direction eq "input" ? $delay + $reference : $delay - $reference}]]
  puts $pins "set_${direction}_delay $budget -clock \[get_clocks {$clock}\] -$side -add_delay \[get_ports {$port}\]"
  puts $out "delay\t$direction\t$port\t$clock\t$side\t$budget"
  incr delays
}
close $pins
close $out
puts "$label: $delays port delays counted from the clock pins in [file tail $::env(VIEW_PINS_SDC)]"
