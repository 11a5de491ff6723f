# Clock tree finish and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pad_master BUFx2_ASAP7_75t_SL

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# List the nets below a clock net that drive registers, with the place of their driver
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend leaves {*}[leaf_nets [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $leaves
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend pins {*}[register_clock_pins [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

# Read the clock arrival of a register pin at the slow corner, midway between early and late
proc clock_arrival {pin {clock clk}} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 980 "No rising $clock arrival at $pin."
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins {clock clk}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Take every twentieth register, which gives the mean of a group to well under a picosecond
proc sample {pins} {
  set kept {}
  for {set i 0} {$i < [llength $pins]} {incr i 20} {
    lappend kept [lindex $pins $i]
  }
  return $kept
}

# Find the group gates again
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test_clock\W+g_group\W+(\d)\W+u_gate\W+u_icg$} [$inst getName] -> group]} {
    dict set gates $group $inst
  }
}

# Hang each macro on the clock tree of its group
# A macro clock pin loads as much as 25 fF, which would slow every register on a shared leaf, so
# each macro gets a leaf buffer of its own. Near a register leaf of its group, that buffer is fed
# from the net above the leaf, which gives the macro about the arrival of those registers. A macro
# that lies in another strip than its group (each keeps the gate that synthesis gave it) is fed
# from a buffer beside its group gate instead, through a chain of trunk buffers at most 100 um
# apart that both halves of a data column, or both banks of a waiter pair, share.
set macro_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set chain_step [expr {100 * $dbu}]
set near_leaf [expr {40 * $dbu}]
set hung 0
set chained 0
set chain_ends {}

# Start the chains of a group at a buffer of their own beside its gate
# Fed from the first buffer of the group tree, which drives the whole upper tree, the far data
# macros were the latest sinks of the block, 381 ps at SS. Fed from the gate's own output over the
# first 100 um of wire, the gate slowed the whole group by 50 ps.
set ::chain_heads {}
proc chain_head {gate group} {
  if {![dict exists $::chain_heads $group]} {
    set head [odb::dbInst_create [ord::get_db_block] $::trunk_master clk_macro_head_$group]
    set net [odb::dbNet_create [ord::get_db_block] clk_macro_head_${group}_net]
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
    [$head findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$head findITerm Y] connect $net
    lassign [$gate getLocation] x y
    $head setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $head setPlacementStatus PLACED
    dict set ::chain_heads $group $net
  }
  return [dict get $::chain_heads $group]
}

# Name the macros that share a chain: both halves of a data column, or a pair of waiter banks
proc macro_partners {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^(.*g_column\[\d+\]\.g_half\[)\d(\].*)$} $plain -> head tail]} {
    return [list [string map {[ \\[ ] \\]} ${head}0$tail] [string map {[ \\[ ] \\]} ${head}1$tail]]
  }
  if {[regexp {^(.*g_bank\[)(\d)(\].*)$} $plain -> head bank tail]} {
    set first [expr {$bank - $bank % 2}]
    return [lmap other [list $first [expr {$first + 1}]] {string map {[ \\[ ] \\]} $head$other$tail}]
  }
  return [list $name]
}

foreach entry $::clock_macros {
  lassign $entry name group
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  set gate [dict get $gates $group]
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best_distance <= $near_leaf} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }
  } elseif {[dict exists $chain_ends $name]} {
    set source [dict get $chain_ends $name]
  } else {
    set source [chain_head $gate $group]
    lassign [$gate getLocation] step_x step_y
    set length [expr {abs($buffer_x - $step_x) + abs($y - $step_y)}]
    set steps [expr {int(ceil($length / double($chain_step))) - 1}]
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {$step / double($steps + 1)}]
      set along [expr {$share * $length}]
      set run_x [expr {abs($buffer_x - $step_x)}]
      if {$along <= $run_x} {
        set place_x [expr {$step_x + ($buffer_x > $step_x ? $along : -$along)}]
        set place_y $step_y
      } else {
        set place_x $buffer_x
        set place_y [expr {$step_y + ($y > $step_y ? 1 : -1) * ($along - $run_x)}]
      }
      set link [odb::dbInst_create $block $::trunk_master clk_macro_${hung}_link_$step]
      set link_net [odb::dbNet_create $block clk_macro_${hung}_link_${step}_net]
      $link_net setSigType CLOCK
      assign_ndr -ndr clock_trunk -net [$link_net getName]
      [$link findITerm A] connect $source
      [$link findITerm Y] connect $link_net
      $link setLocation [expr {round($place_x)}] [expr {round($place_y)}]
      $link setPlacementStatus PLACED
      set source $link_net
    }
    foreach partner [macro_partners $name] {
      dict set chain_ends $partner $source
    }
    incr chained
  }
  set buffer [odb::dbInst_create $block $macro_master clk_macro_$hung]
  set macro_net [odb::dbNet_create $block clk_macro_${hung}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s from %s, %.1f um from the nearest leaf of group %d" $name \
    [$macro_net getName] [$source getName] [expr {$best_distance / double($dbu)}] $group]
  incr hung
}
puts "Clock tree: $chained macros fed from their group gate through a chain"

# Measure the group trees and the ungated branch
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set group_pins {}
dict for {group gate} $gates {
  dict set group_pins $group [sample [register_clock_pins [[$gate findITerm GCLK] getNet]]]
}
set ungated_pins [register_clock_pins $::clock_ungated_net]

proc group_means {group_pins} {
  set means {}
  dict for {group pins} $group_pins {
    dict set means $group [mean_arrival $pins]
  }
  return $means
}

# Pad the early groups at their gate's clock pin
# A group whose mean lies more than the tolerance under the mean of all four gets one small buffer
# (about 14 ps at SS) ahead of its gate per round. Later groups are left alone, which keeps the
# insertion delay at that of the slowest tree.
set tolerance 10.0
set pads 0
for {set round 0} {$round < 12} {incr round} {
  set means [group_means $group_pins]
  set target [expr {[tcl::mathop::+ {*}[dict values $means]] / 4.0}]
  puts "Clock tree: group means [dict map {group mean} $means {format %.1f $mean}] ps, target [format %.1f $target] ps"
  set padded 0
  dict for {group mean} $means {
    if {$target - $mean > $tolerance} {
      set gate [dict get $gates $group]
      lassign [$gate getLocation] gate_x gate_y
      insert_buffer -buffer_cell $pad_master -load_pins [list "[$gate getName]/CLK"] \
        -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
        -buffer_name clk_pad_g$group -net_name clk_pad_g$group
      incr padded
      incr pads
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# Pad the ungated branch to the mean of the groups
set target [expr {[tcl::mathop::+ {*}[dict values [group_means $group_pins]]] / 4.0}]
set driver [$block findInst clk_ungated_0]
lassign [$driver getLocation] driver_x driver_y
for {set round 0} {$round < 30} {incr round} {
  set ungated [mean_arrival $ungated_pins]
  if {$target - $ungated <= $tolerance} {
    break
  }
  insert_buffer -buffer_cell $pad_master -load_pins [list clk_ungated_0/A] \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name clk_pad_ungated -net_name clk_pad_ungated
  incr pads
  estimate_parasitics -placement
}
# Pad pclk at its pin to the mean of the groups
# clk and pclk run in phase in shift and the scan ports are timed against both, so the APB
# registers are clocked with the core registers. A shorter pclk tree would let the pclk budgets
# reach the core registers early and miss hold in shift.
foreach inst [$block getInsts] {
  if {[regexp {^u_test_clock\W+u_pclk_gate\W+u_icg$} [$inst getName]]} {
    set pclk_gate $inst
  }
}
set pclk_pins [sample [register_clock_pins [[$pclk_gate findITerm GCLK] getNet]]]
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_x [expr {[$pin_box xMin] / double($dbu) - 3.0}]
set pclk_y [expr {[$pin_box yMin] / double($dbu)}]
for {set round 0} {$round < 40} {incr round} {
  set pclk_mean [mean_arrival $pclk_pins pclk]
  if {$target - $pclk_mean <= $tolerance} {
    break
  }
  insert_buffer -buffer_cell $pad_master -net [get_nets pclk] -location [list $pclk_x $pclk_y] \
    -buffer_name clk_pad_pclk -net_name clk_pad_pclk
  incr pads
  estimate_parasitics -placement
}
puts [format "Clock tree: pclk registers at %.1f ps after %d rounds" [mean_arrival $pclk_pins pclk] $round]

# Pad the ungated pclk registers to the registers behind the pclk gate
# In shift the mode's pclk clocks only these registers, so the port budgets against pclk count from
# their arrival and would otherwise reach the pclk_g3 and clk_g3 registers early.
set pclk_ungated {}
foreach pin [register_clock_pins [$block findNet pclk]] {
  if {![string match ICG* [[[$block findInst [string range $pin 0 end-4]] getMaster] getName]]} {
    lappend pclk_ungated $pin
  }
}
if {[llength $pclk_ungated] == 0} {
  utl::error FLW 981 "No register on the ungated pclk."
}
set pclk_gated_mean [mean_arrival $pclk_pins pclk]
for {set round 0} {$round < 40} {incr round} {
  if {$pclk_gated_mean - [mean_arrival $pclk_ungated pclk] <= $tolerance} {
    break
  }
  insert_buffer -buffer_cell $pad_master -load_pins $pclk_ungated -load_pins_on_diff_nets \
    -location [list $pclk_x $pclk_y] -buffer_name clk_pad_pclk_ungated -net_name clk_pad_pclk_ungated
  incr pads
  estimate_parasitics -placement
}
puts [format "Clock tree: ungated pclk registers at %.1f ps, gated ones at %.1f ps" \
  [mean_arrival $pclk_ungated pclk] $pclk_gated_mean]

# Pad each macro's own leaf buffer up to the mean of its group
set macro_pads 0
set index 0
foreach entry $::clock_macros {
  lassign $entry name group
  set group_mean [mean_arrival [dict get $group_pins $group]]
  for {set round 0} {$round < 20} {incr round} {
    if {$group_mean - [clock_arrival "$name/clk"] <= $tolerance} {
      break
    }
    set buffer [$block findInst clk_macro_$index]
    lassign [$buffer getLocation] buffer_x buffer_y
    insert_buffer -buffer_cell $pad_master -load_pins [list clk_macro_$index/A] \
      -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
      -buffer_name clk_pad_macro_$index -net_name clk_pad_macro_$index
    incr macro_pads
    estimate_parasitics -placement
  }
  puts [format "Clock tree: %s at %.1f ps, group %d at %.1f ps" $name [clock_arrival "$name/clk"] $group $group_mean]
  incr index
}
incr pads $macro_pads

puts [format "Clock tree: %d macros hung, %d pad buffers, groups at %.1f ps, ungated branch at %.1f ps" \
  $hung $pads $target [mean_arrival $ungated_pins]]

# Read the constraints again now that the tree exists
# The port budgets count from the mean arrival at the registers, which only a built tree gives.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
set hold_before [llength [get_cells -quiet hold*]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repair
set reports $::env(REPORTS_DIR)
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_latency -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/4_cts_hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Hold buffers: %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
