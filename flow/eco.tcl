# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
set reports $::env(REPORTS_DIR)
file mkdir $::env(RESULTS_DIR) $reports

# Read the final layout with the wires that sign-off's extractor gives, at both corners
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_state {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Note each cell's master and place
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
set before [cell_places $block]

# Repair the limits, then setup and hold, on the extracted wires
remove_fillers
global_route -start_incremental

# Give every signal port a buffer of its own
# Stitching joins the last flop of a chain to its scan_out port, and repair can take a port's buffer
# away, so an input whose loads are not all buffers, inverters or hold buffers, or an output not
# driven by one, gets a buffer beside the port. The clock inputs are left to the tree.
proc is_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}
proc buffer_unbuffered_ports {block} {
  set dbu [$block getDbUnitsPerMicron]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set buffered 1
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        if {![is_buffer $iterm]} {
          set buffered 0
        }
      }
    } else {
      set buffered 0
      foreach iterm $iterms {
        if {[$iterm isOutputSignal] && [is_buffer $iterm]} {
          set buffered 1
        }
      }
    }
    if {$buffered} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    set pattern [string map {[ \\[ ] \\]} [$net getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $pattern] -location [list $x $y] \
      -buffer_name eco_port_buf -net_name eco_port_net
    puts "ECO: port [$bterm getName] gets a buffer"
    incr port_buffers
  }
  puts "ECO: $port_buffers ports buffered"
}
buffer_unbuffered_ports $block

# Take one pad buffer out of the clock of each macro that the routed tree clocks past 375 ps
# The macro pads are set on placement estimates, and the long chains to the far data columns come
# out slower once routed: on run Z12 both macros of data column 6 were clocked at 380.4 ps at SS,
# 24 ps after their group's mean, over the 380 ps limit. A pad is 14 to 30 ps. The arrivals are read
# without on-chip variation, as the insertion check reads them, and the constraints are read again
# after.
proc macro_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 993 "No rising clk arrival at $pin."
  }
  return $late
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set macro_clock_aim 375.0
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set pin "[$inst getName]/clk"
  set arrival [macro_clock_arrival $pin]
  if {$arrival <= $macro_clock_aim} {
    continue
  }
  set leaf [[[$inst findITerm clk] getNet] getFirstOutput]
  set leaf_input [[$leaf getInst] findITerm A]
  set pad [[$leaf_input getNet] getFirstOutput]
  if {$pad eq "NULL" || ![string match clk_pad_macro_* [[$pad getInst] getName]]} {
    puts [format "ECO: %s clocked at %.1f ps, with no pad to take out" $pin $arrival]
    continue
  }
  set pad [$pad getInst]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  $leaf_input disconnect
  $leaf_input connect $input_net
  puts [format "ECO: %s clocked at %.1f ps, pad %s taken out" $pin $arrival [$pad getName]]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
}
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Mend the slew and load limits that the new hold cells may break
# The nets that the ECO routes again come out longer than its estimates, and on run Z10 a hold
# cell's net then broke the slew limit by 34 ps at sign-off, so 10% of each limit is kept in hand.
repair_design -slew_margin 10 -cap_margin 10

# Buffer again any port whose buffer repair took away
buffer_unbuffered_ports $block
report_state "after repair, layout constraints"

# Keep the layout constraints for the final report, before the shift mode replaces them
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Repair hold in the shift mode
# The layout constraints leave scan_en free, but they time the scan ports against the func mode's
# mean pclk arrival, and the APB-to-core crossings without hold. In shift the port budgets count
# from the ungated pclk registers, and pclk_g3 and clk_g3 shift in phase, so a few scan and
# crossing ends miss hold there alone. Each gets a hold buffer at its own pin, or, at a macro, at
# the pin of the cell that drives the macro on that path, which leaves the functional paths into
# the macro as they are.
set_mode shift
source [file join [file dirname $::env(LAYOUT_SDC)] shift.sdc]
set_propagated_clock [all_clocks]
# The block keeps 5 ps of hold of its own, since timing at the level above reads hold inside a block
# a few picoseconds worse than the block alone. The first round aims a little past that, and later
# rounds mend only what the first left under the margin, so that no pin gets more delay than its
# miss asks for.
proc shift_hold_threshold {round macro} {
  return [expr {$round == 0 ? 8.0 : 6.0}]
}
# The cell follows the miss, so that the functional paths through the same pin lose as little setup
# as can be: a hold cell of two stages for a miss over 12 ps, one of one stage below that, and a
# small buffer for what a round leaves.
proc shift_hold_cell {round miss} {
  if {$round > 0} {
    return BUFx2_ASAP7_75t_R
  } elseif {-$miss > 12.0} {
    return HB2xp67_ASAP7_75t_R
  }
  return HB1xp67_ASAP7_75t_R
}
# Find the input on the path of the first cell before a macro that merges it with other paths
# The pins run from the endpoint back, an output and an input for each cell. Buffers, inverters and
# hold cells carry the functional paths too, so a shift hold cell goes before the merging cell only.
proc branch_input {pins} {
  for {set index 2} {$index < [llength $pins]} {incr index 2} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port]} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[[$pin instance] cell] name]]} {
      return $pin
    }
  }
  return [lindex $pins 2]
}

proc repair_shift_hold {aims later} {
  set cells 0
  foreach aim $aims round [lsearch -all $aims *] {
    set targets {}
    foreach end [find_timing_paths -path_delay min -slack_max $aim -group_path_count 500 -endpoint_path_count 1] {
      set pins [[$end path] pins]
      set endpoint [lindex $pins 0]
      set target $endpoint
      if {[string match fakeram* [[[$endpoint instance] cell] name]]} {
        set target [branch_input $pins]
      }
      set slack [expr {[$end slack] * 1e12}]
      if {$slack >= $aim} {
        continue
      }
      if {![dict exists $targets $target] || $slack - $aim < [lindex [dict get $targets $target] 1]} {
        dict set targets $target [list [get_full_name $target] [expr {$slack - $aim}]]
      }
    }
    if {[dict size $targets] == 0} {
      break
    }
    dict for {pin entry} $targets {
      lassign $entry name miss
      set cell [shift_hold_cell [expr {$later ? 1 : $round}] $miss]
      puts [format "ECO: %s before %s, %.1f ps under the aim" $cell $name [expr {-$miss}]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name shift_hold \
        -net_name shift_hold_net
      incr cells
    }
    puts "ECO: shift hold round $round, [dict size $targets] pins under the aim of $aim ps"
  }
  return $cells
}

report_state "shift mode before its hold repair"
set aims [list [shift_hold_threshold 0 1]]
for {set round 1} {$round < 6} {incr round} {
  lappend aims [shift_hold_threshold $round 1]
}
puts "ECO: [repair_shift_hold $aims 0] shift hold cells"

# Mend the slew limits that the shift hold cells may break
repair_design -slew_margin 10 -cap_margin 10

# Legalize the new and resized cells, and route the nets that touch them again
# Every other cell is locked while the placer runs, so that the routed wires around it stay valid.
proc route_changes {block before reports} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$master getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
route_changes $block $before $reports

# Give each driver over the slew limit a stronger cell of its kind
# A buffer put in here would lengthen the functional path that the net carries (run Z10: -90 ps on
# the drain path when repair_design buffered a hold cell's net), so drivers are only resized.
proc upsize_slew_drivers {} {
  set stronger {HB1xp67 BUFx2 HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx3 BUFx2 BUFx3 BUFx3 BUFx4
                BUFx4 BUFx6f INVx1 INVx2 INVx2 INVx3 INVx3 INVx4}
  set resized 0
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master -> kind flavor] || ![dict exists $stronger $kind]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $kind]_ASAP7_75t_$flavor]
    puts "ECO: $master [$inst getName] becomes [dict get $stronger $kind]_ASAP7_75t_$flavor for its slew"
    incr resized
  }
  puts "ECO: $resized drivers resized for slew on the routed wires"
}

# Mend on the extracted wires what the new routes break
# The changed nets come out longer than their estimates, so the routed layout is extracted and its
# slew limits and shift hold repaired once more, and again if that round's routes break them. On
# run Z10 a hold cell's net was 34 ps over the slew limit at sign-off, and on run Z11 a scan_en
# branch into a data macro's chip enable missed shift hold by 2.9 ps at sign-off, against -0.4 ps
# here on the estimates. Every pin under 8 ps then gets a small buffer.
define_process_corner -ext_model_index 0 X
for {set round 0} {$round < 2} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_routed.spef
  }
  report_check_types -max_slew -max_capacitance -violators
  set before [cell_places $block]
  global_route -start_incremental
  upsize_slew_drivers
  set routed_hold_cells [repair_shift_hold {8.0} 1]
  puts "ECO: $routed_hold_cells shift hold cells on the routed wires"
  route_changes $block $before $reports
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the patched layout as the filled stage of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
estimate_parasitics -global_routing
report_state "after, shift mode, by global route estimates"

# Time the final layout in both modes on its extracted wires
# The final report keeps the layout constraints, which time scan_en at one core period as no mode
# does, so the setup and hold of each mode and corner are printed here from the block's own
# constraints. The CI slack gate reads these lines.
proc worst_slack_ps {delay scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 992 "No $delay path is timed in scene $scene."
  }
  return $worst
}
proc report_final_slack {mode scenes} {
  foreach corner {slow fast} scene $scenes {
    puts [format "ECO final %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
      [worst_slack_ps max $scene] [worst_slack_ps min $scene]]
  }
}
set final_spef $::env(RESULTS_DIR)/6_0_eco_final.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final_spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_spef
}
report_final_slack shift {slow fast}

# Time the func mode in scenes of its own, with scan_en held low by its constraints
set_mode func
read_spef -name final $final_spef
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES) -spef final
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES) -spef final
source [file join [file dirname $::env(LAYOUT_SDC)] func.sdc]
set_propagated_clock [all_clocks]
report_final_slack func {func_slow func_fast}
