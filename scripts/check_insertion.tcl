# Clock insertion delay check in both modes

set root [file normalize [file dirname [info script]]/..]
if {![info exists ::env(SCAN_DB)] || ![file exists $::env(SCAN_DB)]} {
  puts "insertion check: SCAN_DB is not set or names no file"
  exit 1
}
set limit_ps 380.0
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

# Read the slow corner
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SCAN_DB)
puts "insertion check: [file tail $::env(SCAN_DB)] at SS"

# Stop on a database without a clock tree
# Before the tree is built the figure is only the gates' own delay, which says nothing of the limit.
set tree_cells [llength [get_cells -quiet clkbuf_*]]
if {$tree_cells == 0} {
  puts "insertion check: FAIL, no clock tree buffers in [file tail $::env(SCAN_DB)], so insertion delay cannot be measured"
  exit 1
}
puts "insertion check: $tree_cells clock tree buffers"

# Read both modes with propagated clocks
# The func mode holds scan_en low, which sets the group gates' test pins and stops the clock at them
# in the timer. The hold is taken off here, because the gates' clock arcs do not depend on it.
foreach mode {func shift} {
  read_sdc -mode $mode $root/constraints/$mode.sdc
  define_scene ss_$mode -mode $mode -liberty $libraries
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
unset_case_analysis [get_ports scan_en]

# Set the wires
if {[info exists ::env(SCAN_SPEF)] && $::env(SCAN_SPEF) ne ""} {
  read_spef $::env(SCAN_SPEF)
  puts "insertion check: wires from [file tail $::env(SCAN_SPEF)]"
} else {
  source $root/flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "insertion check: wires estimated from the placement"
}

# Read the largest rising latency of each clock
proc clock_latencies {scene} {
  sta::redirect_string_begin
  report_clock_latency -scenes $scene
  set text [sta::redirect_string_end]
  set latencies {}
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      dict set latencies $clock $late
    }
  }
  return $latencies
}

# Judge each mode without on-chip variation, and show the derated figure beside it
# The limit matches the adjacent units' insertion delay, which is a nominal figure.
set misses {}
foreach mode {func shift} {
  set_mode $mode
  set derated [clock_latencies ss_$mode]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set nominal [clock_latencies ss_$mode]
  if {[dict size $nominal] == 0} {
    lappend misses "$mode: no clock latency read"
    continue
  }
  set worst 0.0
  foreach clock [lsort [dict keys $nominal]] {
    set late [dict get $nominal $clock]
    puts [format "insertion check: %-5s %-8s %6.1f ps, %6.1f ps with derates" $mode $clock $late \
      [expr {[dict exists $derated $clock] ? [dict get $derated $clock] : -1}]]
    set worst [expr {max($worst, $late)}]
  }
  puts [format "insertion check: %s insertion delay %.1f ps (limit %.0f ps)" $mode $worst $limit_ps]
  if {$worst > $limit_ps} {
    lappend misses [format "%s insertion delay %.1f ps" $mode $worst]
  }
}

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "insertion check: MISS $miss"
  }
  puts "insertion check: FAIL, [llength $misses] misses"
  exit 1
}
puts "insertion check: PASS"
exit 0
