# Scan chain check of a layout database

set root [file normalize [file dirname [info script]]/..]
source $root/scripts/scan_chain_file.tcl

# Read a layout database, or a netlist with its LEF views as the chip team reads it
set source [expr {[info exists ::env(SCAN_NETLIST)] ? "SCAN_NETLIST" : "SCAN_DB"}]
foreach name [list $source SCAN_CHAINS] {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "chain check: $name is not set or names no file"
    exit 1
  }
}
set balance_limit 2.0
set share_limit 30.0
set chains_per_group 6
set enable_fanout_limit 64

if {$source eq "SCAN_NETLIST"} {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SCAN_NETLIST)
  link_design tanglang_l1t
} else {
  read_db $::env(SCAN_DB)
}
set block [ord::get_db_block]
puts "chain check: [file tail $::env($source)], [llength [$block getInsts]] instances"
if {[catch {read_chain_file $::env(SCAN_CHAINS)} listed]} {
  puts "chain check: $listed"
  exit 1
}
set listed_chains [dict get $listed chains]

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d} [[$inst getMaster] getName]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Name the shift clock of a clock pin, through the tree, functional gates and buffers
proc shift_clock {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    return unclocked
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set bterm [lindex [$net getBTerms] 0]
  set clock [expr {$bterm eq "" ? "undriven" : "port [$bterm getName]"}]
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
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set clock [shift_clock [[$inst findITerm A] getNet]]
      if {[regexp {INV} $master]} {
        set clock [expr {[string match inverted* $clock] ? [string range $clock 9 end] : "inverted $clock"}]
      }
    } else {
      set clock "driven by $master"
    }
  }
  set clock_of_net($net) $clock
  return $clock
}

# Find where a scan path goes from a net
# Buffers and inverters are followed, and every scan input, lockup latch and scan output found is
# returned with the inversions on the way.
proc scan_targets {net inversions} {
  set targets {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend targets [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend targets [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend targets {*}[scan_targets [output_net $inst] $inversions]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend targets {*}[scan_targets [output_net $inst] [expr {$inversions + 1}]]
    }
  }
  return $targets
}

# Trace every chain from its scan input
set misses {}
set seen {}
set traced {}
set group_flops {0 0 0 0}
set total_scan 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr total_scan
  }
}
for {set chain 0} {$chain < [llength $listed_chains]} {incr chain} {
  set group [expr {$chain / $chains_per_group}]
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend misses "chain $chain: no port $port"
    lappend traced {}
    continue
  }
  set flops {}
  set latches {}
  set inversions 0
  set net [$bterm getNet]
  set end_port ""
  while {1} {
    set targets [scan_targets $net 0]
    if {[llength $targets] != 1} {
      lappend misses "chain $chain: [llength $targets] scan paths after position [llength $flops]"
      break
    }
    lassign [lindex $targets 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end_port $object
      break
    }
    if {$kind eq "latch"} {
      lappend latches [list [llength $flops] [shift_clock [[$object findITerm CLK] getNet]]]
      set net [output_net $object]
      continue
    }
    if {[dict exists $seen [$object getName]]} {
      lappend misses "chain $chain: [plain_name $object] is reached twice"
      break
    }
    dict set seen [$object getName] $chain
    lappend flops [list [plain_name $object] [shift_clock [[$object findITerm CLK] getNet]]]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$end_port ne "scan_out\[$chain\]"} {
    lappend misses "chain $chain: ends at '$end_port', not at scan_out\[$chain\]"
  }

  # Check the chain's clocks and lockup latches
  set clocks {}
  set pclk_count 0
  foreach flop $flops {
    set clock [lindex $flop 1]
    dict incr clocks $clock
    if {$clock eq "pclk_g3"} {
      incr pclk_count
    }
  }
  foreach clock [dict keys $clocks] {
    if {$clock ne "clk_g$group" && !($group == 3 && $clock eq "pclk_g3")} {
      lappend misses "chain $chain: [dict get $clocks $clock] flops on $clock, not on group $group"
    }
  }
  set boundary [expr {$pclk_count > 0 && $pclk_count < [llength $flops] ? 1 : 0}]
  if {[llength $latches] != $boundary} {
    lappend misses "chain $chain: [llength $latches] lockup latches for $boundary clock boundaries"
  }
  set clk_count [expr {[llength $flops] - $pclk_count}]
  foreach flop [lrange $flops $clk_count end] {
    if {[lindex $flop 1] ne "pclk_g3"} {
      lappend misses "chain $chain: the pclk flops do not close the chain"
      break
    }
  }
  foreach latch $latches {
    lassign $latch position clock
    if {$position != $clk_count || $clock ne "clk_g3"} {
      lappend misses "chain $chain: lockup latch after position $position on $clock,\
        expected after $clk_count on clk_g3"
    }
  }
  if {[llength $flops] > 0 && [regexp {\Wstage1_q} [lindex $flops end 0]]} {
    lappend misses "chain $chain: ends on the synchronizer stage [lindex $flops end 0]"
  }

  # Compare with the chain file
  set expected [lindex $listed_chains $chain]
  if {[dict get $expected group] != $group} {
    lappend misses "chain $chain: the chain file gives group [dict get $expected group]"
  }
  set listed_names {}
  foreach flop [dict get $expected flops] {
    lappend listed_names [lindex $flop 0]
  }
  set traced_names {}
  foreach flop $flops {
    lappend traced_names [lindex $flop 0]
  }
  if {$listed_names ne $traced_names} {
    set position 0
    while {[lindex $listed_names $position] eq [lindex $traced_names $position]} {
      incr position
    }
    set outside 0
    foreach name $traced_names {
      if {$name ni $listed_names} {
        incr outside
      }
    }
    lappend misses "chain $chain: the flop order differs from the chain file from position $position\
      ([lindex $traced_names $position], listed [lindex $listed_names $position]), $outside flops not listed in this chain"
  }
  set listed_latches {}
  foreach latch [dict get $expected latches] {
    lassign $latch name after clock
    lappend listed_latches [list [expr {$after + 1}] $clock]
  }
  if {$listed_latches ne $latches} {
    lappend misses "chain $chain: lockup latches [join $latches {, }] in the netlist, the chain file gives\
      [join $listed_latches {, }] (flops before each, clock)"
  }
  if {[dict get $expected inverted] != $inversions % 2} {
    lappend misses "chain $chain: $inversions inversions, the chain file gives inverted\
      [dict get $expected inverted]"
  }
  foreach clock [dict keys $clocks] {
    if {[regexp {^p?clk_g(\d)$} $clock -> edge]} {
      lset group_flops $edge [expr {[lindex $group_flops $edge] + [dict get $clocks $clock]}]
    }
  }
  lappend traced [llength $flops]
  puts [format "chain check: chain %2d group %d  %4d flops  %d inversions  %d lockup latches" $chain $group \
    [llength $flops] $inversions [llength $latches]]
}

# Check that every scan flop is in a chain
set stitched [dict size $seen]
if {$stitched != $total_scan} {
  lappend misses "$stitched of $total_scan scan flops are in chains"
}
if {[llength $listed_chains] != 4 * $chains_per_group} {
  lappend misses "[llength $listed_chains] chains, expected [expr {4 * $chains_per_group}]"
}

# Check balance and the share of each shift edge
# An edge's share counts the flops that its group clocks reach, whatever chain they are in.
set lengths [lsearch -all -inline -not -exact $traced {}]
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  puts [format "chain check: lengths %d to %d, %.2f%% apart (limit %.0f%%)" $shortest $longest $spread \
    $balance_limit]
  if {$spread > $balance_limit} {
    lappend misses [format "chain lengths %.2f%% apart" $spread]
  }
}
foreach group {0 1 2 3} {
  set share [expr {$total_scan > 0 ? 100.0 * [lindex $group_flops $group] / $total_scan : 100.0}]
  puts [format "chain check: edge 4k+%d clocks %d scan flops, %.2f%% (limit %.0f%%)" $group \
    [lindex $group_flops $group] $share $share_limit]
  if {$share > $share_limit} {
    lappend misses [format "edge 4k+%d clocks %.2f%% of the scan flops" $group $share]
  }
}

# Check that scan_en reaches every scan flop through a buffer tree
# The timing repair and the hold cells leave the tree over 20 cells deep at some flops, so the walk
# stops only at 200 cells, which no tree of buffers reaches and a loop does.
set enable_port [$block findBTerm scan_en]
set enable_misses 0
set widest 0
set deepest 0
set depth_limit 200
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set depth 0
  set inversions 0
  while {$net ne "NULL" && [lsearch -exact [$net getBTerms] $enable_port] < 0 && $depth < $depth_limit} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    set driver [net_driver $net]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net NULL
      break
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  set deepest [expr {max($deepest, $depth)}]
  if {$net eq "NULL" || $depth == $depth_limit || $inversions % 2} {
    incr enable_misses
  }
}
puts "chain check: scan_en reaches the scan flops through buffers, widest net $widest loads, deepest $deepest cells"
if {$enable_misses > 0} {
  lappend misses "$enable_misses scan flops whose SE is not driven by scan_en through buffers or inverter pairs"
}
if {$widest > $enable_fanout_limit} {
  lappend misses "a scan_en net drives $widest loads, more than $enable_fanout_limit"
}

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "chain check: MISS $miss"
  }
  puts "chain check: FAIL, [llength $misses] misses"
  exit 1
}
puts "chain check: PASS, [llength $listed_chains] chains, $stitched scan flops"
exit 0
