# Block port slacks against the clock pins

foreach name {VIEW_NETLIST VIEW_LIBS VIEW_SPEF VIEW_PINS_SDC VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "block ports: $name is not set"
    exit 1
  }
}
set label "block ports [file rootname [file tail $::env(VIEW_OUT)]]"

# Read the hand-off netlist and parasitics with one corner's libraries
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design tanglang_l1t
read_sdc $::env(VIEW_PINS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)
puts "$label: read [file tail $::env(VIEW_PINS_SDC)] with [file tail $::env(VIEW_NETLIST)] and [file tail $::env(VIEW_SPEF)]"

# Keep each port's worst slack under every exception of the mode
set mode_slacks {}
foreach port [get_ports *] {
  dict set mode_slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}

# Drop the exceptions that the models leave out
# The model writer leaves out path exceptions given with -through or -to, so the ports are compared
# with the block timed without them. Each port keeps its slack under the mode's exceptions beside, so
# the check can name the ports that such an exception bounds.
proc drop_exception {args} {
  set kept {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-setup -hold -rise -fall}} {
      lappend kept $word
    } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend kept $word [lindex $args [incr index]]
    }
  }
  unset_path_exceptions {*}$kept
}
set constraints [open $::env(VIEW_PINS_SDC)]
set commands [split [string map [list "\\\n" " "] [read $constraints]] \n]
close $constraints
set dropped 0
foreach command $commands {
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) } $command]
      && [regexp { -(rise_|fall_)?(to|through) } $command]} {
    eval [regsub {^\S+} $command drop_exception]
    puts "$label: dropped [regsub -all {\s+} $command " "]"
    incr dropped
  }
}
puts "$label: $dropped exceptions with -through or -to dropped"

# Write each port's worst slack, as the model sees it and under every exception of the mode
set out [open $::env(VIEW_OUT) w]
set ports 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $out "port\t$name\t$direction\t$setup\t$hold\t[join [dict get $mode_slacks $name] \t]"
  incr ports
}
close $out
puts "$label: $ports ports written to [file tail $::env(VIEW_OUT)]"
