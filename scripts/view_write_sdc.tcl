# Hand-off constraints of one mode and corner

foreach name {VIEW_LEFS VIEW_LIBS VIEW_DEF VIEW_SPEF VIEW_SDC VIEW_ROOT VIEW_MODE VIEW_CORNER VIEW_OUT VIEW_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write sdc: $name is not set"
    exit 1
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set label "write sdc ${mode}_$corner"

# Read the routed layout with this corner's libraries alone
# The constraints choose the reference register of every port delay at each corner that the session
# holds, so a session with one corner writes exactly that corner's register.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
puts "$label: read [file tail $::env(VIEW_DEF)] and [file tail $::env(VIEW_SPEF)]"

# Source the mode's constraints as sign-off does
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

# Write what the timer holds
# The port delays come out with the reference register that the mean arrival chose, and the helper
# procs of the constraints are left behind, so the file reads in any SDC reader.
set written $::env(VIEW_OUT).written
write_sdc -no_timestamp -digits 6 $written
set in [open $written]
set body [read $in]
close $in
file delete $written

# Refuse anything that still needs the sign-off installation
foreach pattern {{(?n)^\s*source\s} at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
  if {[regexp $pattern $body]} {
    puts "$label: the written constraints still match '$pattern'"
    exit 1
  }
}

# Add a title, the units and the corner
set out [open $::env(VIEW_OUT) w]
puts $out "# Tanglang-L1T hand-off constraints, $mode mode, $corner corner"
puts $out "# Times in ps and capacitances in fF. Port delays count from the clock arrival at the named"
puts $out "# reference register, chosen on the routed layout at the $corner corner. Time this corner's"
puts $out "# libraries with this file only. In OpenSTA, first delete the condition"
puts $out {# when : "(ENA) + (!ENA * SE)" from the falling arc of the clock gate cells (ICG*) in a copy}
puts $out {# of the kit's sequential Liberty. Where the case analysis on scan_en holds a group clock}
puts $out {# gate's enable or test enable at 1, OpenSTA otherwise passes no clock edge through that gate,}
puts $out {# and it leaves every register behind it untimed without reporting a path or an unconstrained}
puts $out {# endpoint there. With another timer, check that it reports paths into those registers.}
puts -nonewline $out $body
close $out
set delays [regexp -all {set_(input|output)_delay} $body]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $body]]
puts "$label: wrote [file tail $::env(VIEW_OUT)], $delays port delays against [llength $references] reference registers"
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  puts "$label: reference $name"
}

# Measure the block's own worst slacks for the read-back check
# The parasitics are read again first, because a load set after the first arrival query is otherwise
# timed on the reduced nets of the first read.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)
set setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]
set slacks [open $::env(VIEW_SLACKS) w]
puts $slacks "worst\tsetup\t$setup"
puts $slacks "worst\thold\t$hold"
close $slacks
puts "$label: the block's own constraints give worst setup $setup ps, hold $hold ps"
