# Timing model check against the block

foreach name {VIEW_MODEL VIEW_LIBS VIEW_NETLIST VIEW_BLOCK_SDC VIEW_BLOCK VIEW_PORTS VIEW_WRAPPER VIEW_OPTIMISM VIEW_PESSIMISM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "model check: $name is not set"
    exit 1
  }
}
set label "model check [file rootname [file tail $::env(VIEW_MODEL)]]"

# Read the block's port delays and slacks
set delays {}
set block_slacks {}
foreach file [list $::env(VIEW_BLOCK) $::env(VIEW_PORTS)] {
  set block [open $file]
  while {[gets $block line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      delay {
        lappend delays [lrange $fields 1 end]
      }
      port {
        lassign $fields - port direction setup hold mode_setup mode_hold
        dict set block_slacks $port [list $direction $setup $hold $mode_setup $mode_hold]
      }
    }
  }
  close $block
}
if {[llength $delays] == 0 || [dict size $block_slacks] == 0} {
  puts "$label: no port delays or slacks in [file tail $::env(VIEW_BLOCK)] and [file tail $::env(VIEW_PORTS)]"
  exit 1
}

# Wrap the model in a top with the block's ports
set netlist [open $::env(VIEW_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[llength $declarations] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $netlist
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [open $::env(VIEW_WRAPPER) w]
puts $wrapper "module tanglang_l1t_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  tanglang_l1t u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Read the model with the corner's libraries
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_MODEL)
read_verilog $::env(VIEW_WRAPPER)
link_design tanglang_l1t_top
puts "$label: [llength $names] ports wrapped around [file tail $::env(VIEW_MODEL)]"

# Take the clocks, loads and case analysis that the block was timed with
# These are the mode's constraints without set_driving_cell, as the model was written from them.
# Generated clocks and exceptions stay inside the model. The model's clock-to-output arcs are written
# without the on-chip variation derate, so the mode's derate is set on the block instance, as the
# level above derates every cell of its own.
set constraints [open $::env(VIEW_BLOCK_SDC)]
set port_clocks {}
set derates {}
while {[gets $constraints line] >= 0} {
  if {[regexp {^create_clock .*\[get_ports } $line]} {
    eval $line
    regexp {\-name (\S+)} $line -> clock
    lappend port_clocks $clock
  } elseif {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && $clock in $port_clocks} {
    eval $line
  } elseif {[regexp {^(set_load|set_case_analysis) .*\[get_ports } $line]} {
    eval $line
  } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
    set_timing_derate -cell_delay -$side $value [get_cells u_block]
    lappend derates "$side $value"
  }
}
close $constraints

# Set the port delays with which the block was timed, counted from the clock at the block pin
set budgets {}
foreach delay $delays {
  lassign $delay direction port clock side budget
  set_${direction}_delay $budget -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
  dict set budgets $port $side $budget
}

# Propagate the clocks, so that the model's clock tree arcs give the insertion delay
set_propagated_clock [all_clocks]
puts "$label: [llength $delays] port delays against [llength $port_clocks] clocks, cell derates [join $derates {, }]"

# Compare each port's slack with the block's
# A model may read at most VIEW_OPTIMISM better than the block, which leaves room for its tables, and
# at most VIEW_PESSIMISM worse, which costs the level above margin but hides no violation.
# Ports without a budget (clocks, resets bounded by set_max_delay, and ports held by case analysis)
# are not in the comparison.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}
set budgeted [lsort -unique [lmap delay $delays {lindex $delay 1}]]
set largest {setup {0 -} hold {0 -}}
set misses {}
set bounded {}
set differences {}
set compared 0
foreach port $budgeted {
  if {![dict exists $block_slacks $port]} {
    lappend misses "$port has no block timing"
    continue
  }
  lassign [dict get $block_slacks $port] direction block_setup block_hold mode_setup mode_hold

  # Name the ports that an exception left out of the model bounds
  foreach {check without with} [list setup $block_setup $mode_setup hold $block_hold $mode_hold] {
    if {[timed $without] != [timed $with] || ([timed $without] && abs($with - $without) > $::env(VIEW_OPTIMISM))} {
      lappend bounded [format "%s %s: %s ps under the mode's exceptions, %s ps without those the model leaves out" \
        $port $check $with $without]
    }
  }

  # A block port that reaches no check reads as the negative of its late budget for setup and its
  # early budget for hold, which marks it untimed.
  if {[timed $block_setup] && [dict exists $budgets $port max] && [dict exists $budgets $port min]
      && abs($block_setup + [dict get $budgets $port max]) < 0.01 && abs($block_hold - [dict get $budgets $port min]) < 0.01} {
    set block_setup INF
    set block_hold INF
  }
  set model_setup [get_property [get_ports $port] slack_max]
  set model_hold [get_property [get_ports $port] slack_min]
  foreach {check block_slack model_slack} [list setup $block_setup $model_setup hold $block_hold $model_hold] {
    set block_timed [timed $block_slack]
    set model_timed [timed $model_slack]
    if {$block_timed != $model_timed} {
      lappend misses "$port $check: [expr {$block_timed ? "timed" : "untimed"}] in the block,\
        [expr {$model_timed ? "timed" : "untimed"}] in the model"
      continue
    }
    if {!$block_timed} {
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    lappend differences [expr {abs($difference)}]
    if {abs($difference) > abs([lindex [dict get $largest $check] 0])} {
      dict set largest $check [list $difference $port $block_slack $model_slack]
    }
    if {$difference > $::env(VIEW_OPTIMISM) || $difference < -$::env(VIEW_PESSIMISM)} {
      lappend misses [format "%s %s: block %.2f ps, model %.2f ps" $port $check $block_slack $model_slack]
    }
  }
  incr compared
}
puts "$label: $compared ports compared"
set spread {}
foreach limit {0.5 1 2 5} {
  lappend spread "[llength [lmap difference $differences {expr {$difference > $limit ? 1 : [continue]}}]] over $limit ps"
}
puts "$label: [llength $differences] port checks timed on both sides, [join $spread {, }]"
foreach port $bounded {
  puts "$label: note $port"
}
puts "$label: [llength $bounded] port checks bounded by an exception that the model leaves out"
foreach check {setup hold} {
  lassign [dict get $largest $check] difference port block_slack model_slack
  if {$port eq "-"} {
    puts "$label: largest $check difference 0 ps"
  } else {
    puts [format "%s: largest %s difference %.2f ps at %s (block %.2f ps, model %.2f ps)" $label $check \
      $difference $port $block_slack $model_slack]
  }
}
if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 19] {
    puts "$label: MISS $miss"
  }
  puts "$label: FAIL, [llength $misses] misses"
  exit 1
}
puts "$label: PASS, no model slack over $::env(VIEW_OPTIMISM) ps above the block's or $::env(VIEW_PESSIMISM) ps below it"
exit 0
