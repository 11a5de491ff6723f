# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# List the bits of the ports that match a pattern, in bit order
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread pins evenly over a stretch of the north edge, in the order given
proc spread_north {names layer x0 x1 top} {
  set count [llength $names]
  set step [expr {($x1 - $x0) / $count}]
  set x [expr {$x0 + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $top] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $step
}

# Find the x span of each data column pair and of the middle macros
set column_x0 {}
set column_x1 {}
set middle_x0 {}
set middle_x1 {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {g_column\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> column
      if {![dict exists $column_x0 $column] || $x0 < [dict get $column_x0 $column]} {
        dict set column_x0 $column $x0
      }
      if {![dict exists $column_x1 $column] || $x1 > [dict get $column_x1 $column]} {
        dict set column_x1 $column $x1
      }
    }
    fakeram7_128x64 -
    fakeram7_64x256 {
      if {$middle_x0 eq "" || $x0 < $middle_x0} {
        set middle_x0 $x0
      }
      if {$middle_x1 eq "" || $x1 > $middle_x1} {
        set middle_x1 $x1
      }
    }
  }
}

# Put each column's response data above its own column pair on M5
set rsp_data [port_bits rsp_data*]
for {set column 0} {$column < 8} {incr column} {
  set bits [lrange $rsp_data [expr {128 * $column}] [expr {128 * $column + 127}]]
  set step [spread_north $bits M5 [dict get $column_x0 $column] [dict get $column_x1 $column] $die_top]
}
puts [format "North pins: response data at %.3f um on M5" $step]

# Put the request and the response metadata over the middle on M7
# Each request field sits beside the response field that echoes it.
set middle_pins [concat [port_bits req_valid] [port_bits req_ready] [port_bits req_kind*] [port_bits req_line*]]
foreach field {mask offset dest} {
  foreach request [port_bits req_$field*] response [port_bits rsp_$field*] {
    lappend middle_pins $request $response
  }
}
lappend middle_pins {*}[port_bits rsp_valid]
set step [spread_north $middle_pins M7 $middle_x0 $middle_x1 $die_top]
puts [format "North pins: %d request and metadata pins at %.3f um on M7" [llength $middle_pins] $step]

# Put miss and fill on the south edge
set south_pins [concat [port_bits miss_*] [port_bits fill_*]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Put APB, test, clocks and resets on the east edge
set east_pins [concat [port_bits apb_*] [port_bits scan_*] [port_bits clk] [port_bits pclk] \
  [port_bits rst_n] [port_bits presetn]]
set_io_pin_constraint -pin_names $east_pins -region right:*

# Check that every port has a side
set planned [expr {[llength $rsp_data] + [llength $middle_pins] + [llength $south_pins] + [llength $east_pins]}]
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr total
  }
}
puts "Pin sides: $planned of $total ports planned"
if {$planned != $total} {
  utl::error FLW 931 "[expr {$total - $planned}] ports have no side in the pin plan."
}
