# Clock arrival table of one mode and corner

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_MODE CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock table: $name is not set"
    exit 1
  }
}
set root [file normalize [file dirname [info script]]/..]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "clock table $mode $corner"
if {$corner ni {SS TT FF}} {
  puts "$label: the corner must be SS, TT or FF"
  exit 1
}

# Read this corner's libraries alone
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its extracted wires
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
puts "$label: read [file tail $::env(CLOCK_DB)] and [file tail $::env(CLOCK_SPEF)]"

# Source the mode's constraints as sign-off does
set ::clock_tree_built 1
set here [pwd]
cd $root
source constraints/$mode.sdc
cd $here
set_propagated_clock [all_clocks]

# Take the mean arrival that the port budgets count from
set means {}
foreach clock {clk pclk} {
  dict set means $clock [mean_clock_arrival $clock]
  puts [format "%s: %s mean arrival for the port budgets %.1f ps" $label $clock [dict get $means $clock]]
}

# Sort the clock pins into registers and macros
# Clock gates and the clock pins of cells that drive a clock are the tree itself and are left out.
set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $out clocks]] > 0} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend registers $pin
  }
}
set macros {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  lappend macros [get_pins -of_objects $cell -filter "name == clk"]
}
puts "$label: [llength $registers] register and [llength $macros] macro clock pins"

# Collect the arrival of each clock at a set of pins
# The time is taken from the clock's rising edge. A pin that no clock or several clocks reach is
# reported, since its arrival would not belong to one row.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts "clock table: [get_full_name $pin] is reached by [llength $clocks] clocks and is left out"
      continue
    }
    set clock [get_full_name $clocks]
    set edge [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict lappend found $clock [list $early $late]
  }
  return $found
}

# Summarize per clock: count, earliest early, mean and latest late arrival
proc summary {found clock} {
  if {![dict exists $found $clock]} {
    return [list 0 - - -]
  }
  set times [dict get $found $clock]
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]] / [llength $times]}]
  return [list [llength $times] [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest]]
}

# Measure with the mode's derates and without them
set results {}
foreach derate {ocv nominal} {
  if {$derate eq "nominal"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  dict set results $derate registers [arrivals $registers]
  dict set results $derate macros [arrivals $macros]
}

# Report one line per clock and kind of sink
set lines {}
set clocks [lsort -unique [concat [dict keys [dict get $results nominal registers]] \
  [dict keys [dict get $results nominal macros]]]]
foreach clock $clocks {
  foreach kind {registers macros} {
    lassign [summary [dict get $results nominal $kind] $clock] count earliest mean latest
    if {$count == 0} {
      continue
    }
    lassign [summary [dict get $results ocv $kind] $clock] -> ocv_earliest -> ocv_latest
    set line [list $mode $corner $clock $kind $count $earliest $mean $latest $ocv_earliest $ocv_latest]
    lappend lines $line
    puts [format "%s: %-7s %-9s %5d pins, earliest %6s, mean %6s, latest %6s ps; with OCV %6s to %6s ps" \
      $label $clock $kind $count $earliest $mean $latest $ocv_earliest $ocv_latest]
  }
}

# Write the table for the notes
if {[info exists ::env(CLOCK_OUT)] && $::env(CLOCK_OUT) ne ""} {
  set out [open $::env(CLOCK_OUT) w]
  puts $out [join {mode corner clock sinks count earliest mean latest ocv_earliest ocv_latest} \t]
  foreach line $lines {
    puts $out [join $line \t]
  }
  dict for {clock mean} $means {
    puts $out [join [list $mode $corner $clock budget_mean 0 - [format %.1f $mean] - - -] \t]
  }
  close $out
  puts "$label: wrote [file tail $::env(CLOCK_OUT)]"
}
exit 0
