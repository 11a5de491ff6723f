# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains_per_group 6

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Name the shift clock of a clock net
# The net is traced back through functional clock gates and buffers to a group gate of u_test_clock.
proc shift_clock {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set clock unknown
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_test_clock\W+g_group\W+(\d)\W+u_gate\W+u_icg$} $name -> group]} {
      set clock clk_g$group
    } elseif {[regexp {^u_test_clock\W+u_pclk_gate\W+u_icg$} $name]} {
      set clock pclk_g3
    } elseif {[regexp {^ICG} $master]} {
      set clock [shift_clock [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set clock [shift_clock [[$inst findITerm A] getNet]]
    }
  }
  set clock_of_net($net) $clock
  return $clock
}

# Find the group 3 gate, which clocks the lockup latches
set lockup_clock_net NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_test_clock\W+g_group\W+3\W+u_gate\W+u_icg$} [$inst getName]]} {
    set lockup_clock_net [[$inst findITerm GCLK] getNet]
  }
}
if {$lockup_clock_net eq "NULL"} {
  utl::error FLW 960 "The design has no group 3 gate in u_test_clock."
}

# Sort the scan flops by shift clock
set groups {0 {} 1 {} 2 {} 3 {}}
set total 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [shift_clock $clock_net]
  if {![regexp {^p?clk_g(\d)$} $clock -> group]} {
    utl::error FLW 961 "Scan flop [plain_name $inst] has no group clock."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend groups $group [list $inst $x $y [string match pclk* $clock]]
  incr total
}

# Keep each synchronizer's second stage behind its first
# A chain may then never end on a first stage, whose only load must be the second stage.
proc pair_synchronizers {flops} {
  set second {}
  foreach flop $flops {
    if {[regexp {^(.*\W)stage2_q} [[lindex $flop 0] getName] -> prefix]} {
      dict set second $prefix $flop
    }
  }
  set elements {}
  set used {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[regexp {^(.*\W)stage1_q} $name -> prefix] && [dict exists $second $prefix]} {
      set partner [dict get $second $prefix]
      if {[lindex $partner 3] == [lindex $flop 3]} {
        lappend elements [list [lindex $flop 1] [lindex $flop 2] [lindex $flop 3] [list $flop $partner]]
        dict set used [[lindex $partner 0] getName] 1
        continue
      }
    }
    lappend elements [list [lindex $flop 1] [lindex $flop 2] [lindex $flop 3] [list $flop]]
  }
  set kept {}
  foreach element $elements {
    set members [lindex $element 3]
    if {[llength $members] == 1 && [dict exists $used [[lindex $members 0 0] getName]]} {
      continue
    }
    lappend kept $element
  }
  return $kept
}

# Order elements along a path that starts and ends at the east side
# The west-going half takes the north part of the region and the east-going half the south part,
# so both chain ends face the scan pins on the east edge. The column count sqrt(n W / 3 H) gives the
# shortest mean step between flops spread evenly over a W by H region.
proc serpentine {elements reverse} {
  set count [llength $elements]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach element $elements {
    lappend xs [lindex $element 0]
    lappend ys [lindex $element 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set columns [expr {max(1, round(sqrt($count * ($x_max - $x_min) / (3.0 * $height))))}]
  set width [expr {($x_max - $x_min) / double($columns)}]
  set bins {}
  foreach element $elements {
    set column [expr {int(([lindex $element 0] - $x_min) / $width)}]
    dict lappend bins $column $element
  }
  set order {}
  set index 0
  set columns_in_order [lsort -integer [dict keys $bins]]
  if {$reverse} {
    set columns_in_order [lreverse $columns_in_order]
  }
  foreach column $columns_in_order {
    set direction [expr {$index % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $bins $column]]
    incr index
  }
  return $order
}

proc loop_path {elements} {
  if {[llength $elements] < 2} {
    return $elements
  }
  set sorted [lsort -integer -index 1 $elements]
  set half [expr {[llength $sorted] / 2}]
  set south [lrange $sorted 0 [expr {$half - 1}]]
  set north [lrange $sorted $half end]
  return [concat [serpentine $north 1] [serpentine $south 0]]
}

# Put the pclk flops of a group into one slice
# They move as a block into the slice that their median falls in, so that a single chain crosses
# between the two clocks and needs a lockup latch.
proc gather_pclk {elements size slices} {
  set pclk {}
  set clk {}
  foreach element $elements {
    if {[lindex $element 2]} {
      lappend pclk $element
    } else {
      lappend clk $element
    }
  }
  if {[llength $pclk] == 0} {
    return $elements
  }
  set median [lindex $pclk [expr {[llength $pclk] / 2}] 1]
  set before 0
  foreach element $clk {
    if {[lindex $element 1] >= $median} {
      break
    }
    incr before [llength [lindex $element 3]]
  }
  set slice [expr {min($slices - 1, $before * $slices / $size)}]
  set slice_start [expr {round($size * $slice / double($slices))}]
  set index 0
  set taken 0
  while {$index < [llength $clk] && $taken < $slice_start} {
    incr taken [llength [lindex $clk $index 3]]
    incr index
  }
  return [concat [lrange $clk 0 [expr {$index - 1}]] $pclk [lrange $clk $index end]]
}

# Cut each group into chains of equal length
# Chains are horizontal slices of the strip, and within a slice the pclk flops of group 3 come last.
# No chain then starts on pclk, whose registers would take the scan input as a crossing from clk in
# the func mode.
set chains {}
foreach group {0 1 2 3} {
  set size [llength [dict get $groups $group]]
  set elements [lsort -integer -index 1 [pair_synchronizers [dict get $groups $group]]]
  set elements [gather_pclk $elements $size $chains_per_group]
  set start 0
  set taken 0
  for {set slice 0} {$slice < $chains_per_group} {incr slice} {
    set target [expr {round($size * ($slice + 1) / double($chains_per_group))}]
    set end $start
    while {$end < [llength $elements] && $taken < $target} {
      incr taken [llength [lindex $elements $end 3]]
      incr end
    }
    set pclk_part {}
    set clk_part {}
    foreach element [lrange $elements $start [expr {$end - 1}]] {
      if {[lindex $element 2]} {
        lappend pclk_part $element
      } else {
        lappend clk_part $element
      }
    }
    set order {}
    foreach part [list $clk_part $pclk_part] {
      foreach element [loop_path $part] {
        foreach member [lindex $element 3] {
          lappend order $member
        }
      }
    }
    lappend chains [dict create group $group flops $order]
    set start $end
  }
}

# Move the last flop off a synchronizer's first stage
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [dict get [lindex $chains $chain] flops]
  if {[regexp {\Wstage1_q} [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    lset chains $chain [dict replace [lindex $chains $chain] flops $order]
  }
}

# Remove a tie cell that drives nothing any more
proc drop_idle_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
  return 1
}

# Find the net that the first flop of a chain reads, behind any port buffer
proc chain_head {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "The design has no port $port."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [output_iterm [[lindex $loads 0] getInst]]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [string map {[ _ ] {}} $port]_buffered]
    }
    set net [$output getNet]
  }
  return $net
}

# Drive a scan output from the last flop of its chain
# The RTL ties the output low. A port buffer is kept and fed from the chain, and the tie cell goes.
proc chain_tail {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 963 "The design has no port $port."
  }
  set old_net [$bterm getNet]
  set driver [expr {$old_net eq "NULL" ? "NULL" : [net_driver $old_net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
      && [llength [$old_net getITerms]] == 1} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    drop_idle_tie $tie_net
    return
  }
  $bterm disconnect
  $bterm connect $net

  # Rename a constant net that keeps other loads, so that it no longer reads as the port's bit
  if {![drop_idle_tie $old_net] && $old_net ne "NULL" && [$old_net getName] eq $port} {
    $old_net rename [string map {[ _ ] {}} $port]_tie
  }
}

proc flop_output {inst name} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Stitch the chains
# Every SDFH inverts, so the parity of each flop against scan_in is recorded for the chain file.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set tie_nets {}
set lockups {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [dict get [lindex $chains $chain] flops]
  set net [chain_head "scan_in\[$chain\]"]
  set previous_pclk 0
  set position 0
  foreach flop $order {
    lassign $flop inst x y on_pclk
    if {$position > 0 && !$previous_pclk && $on_pclk} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $lockup_clock_net
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation [expr {$x - [[$latch getMaster] getWidth]}] [expr {$y - [[$latch getMaster] getHeight] / 2}]
      $latch setPlacementStatus PLACED
      dict set lockups $chain [list [$latch getName] [expr {$position - 1}]]
    }
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} {
      if {![dict exists $tie_nets [$old_net getName]]} {
        $old_net setDoNotTouch 0
        dict set tie_nets [$old_net getName] $old_net
      }
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [flop_output $inst scan_link_${chain}_$position]
    set previous_pclk $on_pclk
    incr position
  }
  chain_tail "scan_out\[$chain\]" $net
}
dict for {name net} $tie_nets {
  drop_idle_tie $net
}

# Buffer scan_en in a tree along the chains
# Each leaf buffer takes 32 neighbouring flops of one chain, and one buffer a chain drives its leaves
# from the scan_en port. The buffers that placement put on the old scan_en net are noted, so that
# those left without loads can be removed.
set enable_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    set driver [net_driver [[[lindex $flop 0] findITerm SE] getNet]]
    if {$driver ne "NULL"} {
      dict set old_buffers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
set leaf_master [$db findMaster BUFx2_ASAP7_75t_R]
set root_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_size 32
set leaf_count 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [dict get [lindex $chains $chain] flops]
  set root [odb::dbInst_create $block $root_master scan_en_buffer_$chain]
  set root_net [odb::dbNet_create $block scan_en_chain_$chain]
  [$root findITerm A] connect $enable_net
  [$root findITerm Y] connect $root_net
  set root_x 0
  set root_y 0
  set leaves 0
  for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
    set members [lrange $order $first [expr {$first + $leaf_size - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master scan_en_buffer_${chain}_$leaves]
    set leaf_net [odb::dbNet_create $block scan_en_leaf_${chain}_$leaves]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign $flop inst x y
      set pin [$inst findITerm SE]
      $pin disconnect
      $pin connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    set leaf_x [expr {$sum_x / [llength $members]}]
    set leaf_y [expr {$sum_y / [llength $members]}]
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    incr root_x $leaf_x
    incr root_y $leaf_y
    incr leaves
  }
  $root setLocation [expr {$root_x / $leaves}] [expr {$root_y / $leaves}]
  $root setPlacementStatus PLACED
  incr leaf_count $leaves
}

# Remove the old scan_en buffers that drive nothing now
set removed 0
set gone {}
while {[dict size $old_buffers] > 0} {
  set next {}
  dict for {name inst} $old_buffers {
    if {[dict exists $gone $name] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict set gone $name 1
    incr removed
    set driver [expr {$input eq "NULL" ? "NULL" : [net_driver $input]}]
    if {$driver ne "NULL"} {
      dict set next [[$driver getInst] getName] [$driver getInst]
    }
  }
  set old_buffers $next
}

# Write the chain definitions
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chain_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file build/scan/scan_chains.txt
}
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# Scan chains of [$block getName]"
puts $out "# Generated by flow/scan_stitch.tcl when the chains are stitched. Do not edit."
puts $out "#"
puts $out "# Shift edges count from the first clk edge with scan_en high, which is edge 0, and a chain of"
puts $out "# group g shifts on edges 4k+g. Positions count from 0 at scan_in. Every scan flop inverts."
puts $out "# After a shift, the flop at position p holds on QN the bit that entered scan_in p shifts"
puts $out "# earlier, inverted when p is even (load_inverted 1), and its value reaches scan_out inverted"
puts $out "# when length-1-p is odd (unload_inverted 1). A lockup latch passes its input unchanged."
puts $out "#"
puts $out "# chain  INDEX SCAN_IN SCAN_OUT group GROUP edges EDGES length LENGTH lockups COUNT inverted 0|1"
puts $out "# flop   CHAIN POSITION INSTANCE CLOCK LOAD_INVERTED UNLOAD_INVERTED"
puts $out "# lockup CHAIN AFTER_POSITION INSTANCE CLOCK"
puts $out "design [$block getName]"
puts $out "chains [llength $chains]"
puts $out "scan_flops $total"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set group [dict get [lindex $chains $chain] group]
  set order [dict get [lindex $chains $chain] flops]
  set length [llength $order]
  set latches [expr {[dict exists $lockups $chain] ? 1 : 0}]
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] group $group edges 4k+$group\
    length $length lockups $latches inverted [expr {$length % 2}]"
  set position 0
  foreach flop $order {
    lassign $flop inst x y on_pclk
    set clock [expr {$on_pclk ? "pclk_g3" : "clk_g$group"}]
    puts $out "flop $chain $position [plain_name $inst] $clock [expr {($position + 1) % 2}]\
      [expr {($length - 1 - $position) % 2}]"
    if {$latches && [lindex [dict get $lockups $chain] 1] == $position} {
      puts $out "lockup $chain $position [lindex [dict get $lockups $chain] 0] clk_g3"
    }
    incr position
  }
}
close $out

# Report the chains
set lengths {}
set wires {}
foreach chain $chains {
  lappend lengths [llength [dict get $chain flops]]
  set wire 0
  set previous {}
  foreach flop [dict get $chain flops] {
    if {$previous ne {}} {
      incr wire [expr {abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    set previous $flop
  }
  lappend wires [expr {$wire / double($dbu)}]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan stitch: [llength $chains] chains, $total flops, lengths $shortest to $longest\
  ([format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]% apart),\
  [dict size $lockups] lockup latches, $leaf_count scan_en leaf buffers, $removed old scan_en buffers removed"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set lockup [expr {[dict exists $lockups $chain] ? "  lockup [lindex [dict get $lockups $chain] 0]" : ""}]
  puts [format "  chain %2d  group %d  %4d flops  %6.0f um between flops%s" $chain \
    [dict get [lindex $chains $chain] group] [lindex $lengths $chain] [lindex $wires $chain] $lockup]
}
puts "Scan stitch: chain file $chain_file"
