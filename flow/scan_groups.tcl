# Shift group assignment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the group gates
set group_nets {}
set pclk_group_net NULL
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_test_clock\W+g_group\W+(\d)\W+u_gate\W+u_icg$} $name -> group]} {
    dict set group_nets $group [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {^u_test_clock\W+u_pclk_gate\W+u_icg$} $name]} {
    set pclk_group_net [[$inst findITerm GCLK] getNet]
  }
}
if {[dict size $group_nets] != 4 || $pclk_group_net eq "NULL"} {
  utl::error FLW 951 "Expected four clk group gates and one pclk gate in u_test_clock,\
    found [dict size $group_nets] and [expr {$pclk_group_net ne "NULL"}]."
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d} [[$inst getMaster] getName]]
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# List the clock loads of a net, through functional clock gates and clock buffers
# A functional gate or buffer is returned as one sink together with every load behind it. The group
# gates themselves end the search.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {[$master getType] eq "BLOCK" || [is_scan_flop $inst] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [regexp {^u_test_clock\W} [$inst getName]]} {
      lappend loads [list $iterm {}]
    } elseif {[regexp {^(ICG|BUF|CKINV|INV|HB)} [$master getName]]} {
      lappend loads [list $iterm [clock_loads [$output getNet]]]
    } else {
      lappend loads [list $iterm {}]
    }
  }
  return $loads
}

proc leaf_flops {loads} {
  set flops {}
  foreach load $loads {
    lassign $load iterm behind
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    }
    lappend flops {*}[leaf_flops $behind]
  }
  return $flops
}

# Collect the sinks of the RTL's group clocks
# Each unit is moved whole: a flop, a macro, a functional clock gate with its flops, or a synchronizer
# pair. Pairs stay together so that the stitching can put the second stage right behind the first.
set units {}
set sync_first {}
set sync_second {}
dict for {group net} $group_nets {
  foreach load [clock_loads $net] {
    lassign $load iterm behind
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend units [dict create kind macro sinks [list $iterm] flops {} xs [list [center_x $inst]]]
      continue
    }
    set flops [leaf_flops [list $load]]
    set xs {}
    foreach flop $flops {
      lappend xs [center_x $flop]
    }
    if {[llength $xs] == 0} {
      set xs [list [center_x $inst]]
    }
    if {[llength $behind] > 0} {
      set kind gate
    } elseif {[regexp {^(.*\W)stage1_q} $name -> prefix]} {
      dict set sync_first $prefix [llength $units]
      set kind sync
    } elseif {[regexp {^(.*\W)stage2_q} $name -> prefix]} {
      dict set sync_second $prefix [llength $units]
      set kind sync
    } else {
      set kind flop
    }
    lappend units [dict create kind $kind sinks [list $iterm] flops $flops xs $xs]
  }
}

# Join each synchronizer's two stages into one unit
set dropped {}
dict for {prefix first} $sync_first {
  if {![dict exists $sync_second $prefix]} {
    continue
  }
  set second [dict get $sync_second $prefix]
  foreach key {sinks flops xs} {
    set value [concat [dict get [lindex $units $first] $key] [dict get [lindex $units $second] $key]]
    lset units $first [dict replace [lindex $units $first] $key $value]
  }
  lappend dropped $second
}
foreach index [lsort -integer -decreasing $dropped] {
  set units [lreplace $units $index $index]
}

# Count the APB flops, which stay in group 3 on pclk
set pclk_flops [leaf_flops [clock_loads $pclk_group_net]]
set total [llength $pclk_flops]
foreach unit $units {
  incr total [llength [dict get $unit flops]]
}

# Check that no scan flop runs on an ungated clock
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set stray [leaf_flops [clock_loads $net]]
  if {[llength $stray] > 0} {
    utl::error FLW 952 "[llength $stray] scan flops run on the ungated $port, for example\
      [[lindex $stray 0] getName]."
  }
}

# Give a unit the strip that holds most of its sinks
proc unit_group {unit edges} {
  set counts {0 0 0 0}
  set sum 0
  foreach x [dict get $unit xs] {
    set strip 0
    foreach edge $edges {
      if {$x >= $edge} {
        incr strip
      }
    }
    lset counts $strip [expr {[lindex $counts $strip] + 1}]
    set sum [expr {$sum + $x}]
  }
  set best [lindex [lsort -integer -decreasing $counts] 0]
  set choices [lsearch -all -exact $counts $best]
  if {[llength $choices] == 1} {
    return [lindex $choices 0]
  }
  return [unit_group [dict create xs [list [expr {$sum / [llength [dict get $unit xs]]}]]] $edges]
}

proc flops_west_of {units edges strip} {
  set count 0
  foreach unit $units {
    if {[unit_group $unit $edges] < $strip} {
      incr count [llength [dict get $unit flops]]
    }
  }
  return $count
}

# Place the strip edges
# Start from the quartiles of the scan flops' x and move each edge until the flops west of it come
# nearest its share, so that a clock gate's whole group of flops never unbalances the chains.
set all_xs {}
foreach unit $units {
  lappend all_xs {*}[dict get $unit xs]
}
foreach flop $pclk_flops {
  lappend all_xs [center_x $flop]
}
set all_xs [lsort -integer -unique $all_xs]
set last [expr {[llength $all_xs] - 1}]
set edges {}
foreach strip {1 2 3} {
  set quartile [lindex $all_xs [expr {$last * $strip / 4}]]
  lappend edges $quartile
}
foreach strip {1 2 3} {
  set target [expr {round($total * $strip / 4.0)}]
  set low 0
  set high $last
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    lset edges [expr {$strip - 1}] [expr {[lindex $all_xs $middle] + 1}]
    if {[flops_west_of $units $edges $strip] < $target} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set best_index $low
  set best_error $total
  foreach index [list [expr {$low - 1}] $low] {
    if {$index < 0} {
      continue
    }
    lset edges [expr {$strip - 1}] [expr {[lindex $all_xs $index] + 1}]
    set error [expr {abs([flops_west_of $units $edges $strip] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_index $index
    }
  }
  lset edges [expr {$strip - 1}] [expr {[lindex $all_xs $best_index] + 1}]
}

# Move every sink to its strip's group gate
set flop_count {0 0 0 0}
set macro_count {0 0 0 0}
set gate_count {0 0 0 0}
set moved 0
foreach unit $units {
  set group [unit_group $unit $edges]
  set net [dict get $group_nets $group]

  # Leave each macro on the gate that synthesis gave it
  # A macro is disabled in shift, so its gate does not change the shift edges, while the
  # equivalence checks compare its clock pin as a signal against the synthesized netlist.
  if {[dict get $unit kind] eq "macro"} {
    set own [[lindex [dict get $unit sinks] 0] getNet]
    dict for {index gate_net} $group_nets {
      if {$gate_net eq $own} {
        lset macro_count $index [expr {[lindex $macro_count $index] + 1}]
      }
    }
    continue
  }
  foreach iterm [dict get $unit sinks] {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  set flops [llength [dict get $unit flops]]
  lset flop_count $group [expr {[lindex $flop_count $group] + $flops}]
  switch [dict get $unit kind] {
    macro {lset macro_count $group [expr {[lindex $macro_count $group] + 1}]}
    gate {lset gate_count $group [expr {[lindex $gate_count $group] + 1}]}
  }
}
lset flop_count 3 [expr {[lindex $flop_count 3] + [llength $pclk_flops]}]

# Report the groups
puts "Scan groups: $total scan flops, $moved clock sinks moved"
set west [expr {[[$block getCoreArea] xMin]}]
foreach group {0 1 2 3} {
  set east [expr {$group < 3 ? [lindex $edges $group] : [[$block getCoreArea] xMax]}]
  set flops [lindex $flop_count $group]
  puts [format "  group %d  x %7.2f to %7.2f um  %5d flops (%5.2f%%)  %d macros  %d clock gates%s" $group \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] $flops [expr {100.0 * $flops / $total}] \
    [lindex $macro_count $group] [lindex $gate_count $group] \
    [expr {$group == 3 ? ", [llength $pclk_flops] of them on pclk" : ""}]]
  set west $east
}
