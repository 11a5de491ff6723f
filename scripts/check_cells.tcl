# Cell mix and utilization check of a layout database

if {![info exists ::env(SCAN_DB)] || ![file exists $::env(SCAN_DB)]} {
  puts "cell check: SCAN_DB is not set or names no file"
  exit 1
}
set slvt_limit 35.0
set hold_limit 7.0
set utilization_target 63.0
set utilization_tolerance 3.0
set hold_pattern hold*

# Judge the figures that suit the stage
# Utilization is held to the floorplan's figure on the placed design, before the tree and repairs
# add cells, and the threshold and hold figures on the final one. Every figure is printed.
set judged {slvt hold utilization}
if {[info exists ::env(CELL_CHECKS)] && $::env(CELL_CHECKS) ne ""} {
  set judged $::env(CELL_CHECKS)
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell check: [file tail $::env(SCAN_DB)], [llength [$block getInsts]] instances"

# Sum cells by threshold and kind
# Fill and decap cells are left out of every figure, and taps count as cells.
set counts {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr other $name
    continue
  }
  dict incr counts $vt
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set misses {}
if {[dict size $other] > 0} {
  lappend misses "cells of no known threshold: [dict keys $other]"
}
if {$cells == 0} {
  puts "cell check: FAIL, no standard cells"
  exit 1
}

# Check the SLVT share
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cell check: %d cells, RVT %d, LVT %d, SLVT %d, SLVT share %.1f%% (limit %.0f%%)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share $slvt_limit]
if {"slvt" in $judged && $slvt_share > $slvt_limit} {
  lappend misses [format "SLVT share %.1f%%" $slvt_share]
}

# Check the hold buffer area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cell check: %d hold buffers, %.1f um2 of %.1f um2 cell area, %.2f%% (limit under %.0f%%)" \
  $hold_cells $hold_area $cell_area $hold_share $hold_limit]
if {"hold" in $judged && $hold_share >= $hold_limit} {
  lappend misses [format "hold buffers %.2f%% of cell area" $hold_share]
}

# Check utilization of the core by cells and macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cell check: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% within %.0f points" \
  $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]
if {"utilization" in $judged && abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend misses [format "utilization %.1f%%" $utilization]
}

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "cell check: MISS $miss"
  }
  puts "cell check: FAIL, [llength $misses] misses"
  exit 1
}
puts "cell check: PASS ([join $judged {, }])"
exit 0
