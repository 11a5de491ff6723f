# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]

# Sort the macros by master and read their place in the arrays from the names
set data_macros {}
set tag_macros {}
set waiter_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  # Drop the escapes in front of the brackets of generate indexes
  set name [string map {\\ {}} [$inst getName]]
  switch [$master getName] {
    fakeram_256x128 {
      regexp {g_column\[(\d+)\]\.g_half\[(\d+)\]} $name -> column half
      lappend data_macros [list $column $half $inst]
    }
    fakeram7_128x64 {
      regexp {g_pair\[(\d+)\]} $name -> pair
      lappend tag_macros [list $pair $inst]
    }
    fakeram7_64x256 {
      regexp {g_bank\[(\d+)\]} $name -> bank
      lappend waiter_macros [list $bank $inst]
    }
    default {
      utl::error FLW 901 "Macro $name of master [$master getName] has no place in the floorplan."
    }
  }
}
if {[llength $data_macros] != 16 || [llength $tag_macros] != 2 || [llength $waiter_macros] != 4} {
  utl::error FLW 902 "Expected 16 data, 2 tag and 4 waiter macros, found [llength $data_macros],\
    [llength $tag_macros] and [llength $waiter_macros]."
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Placed %-58s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Data row under the north strip
# The halves of a column face a shared channel with their pins, and the read data end of both is to
# the north, so the west half is turned R180 and the east half is mirrored MX. Pairs abut back to back.
set north_strip 16.0
set channel 9.0
set data_width [macro_width [lindex $data_macros 0 2]]
set data_height [macro_height [lindex $data_macros 0 2]]
set pair_width [expr {2 * $data_width + $channel}]
set row_x0 [expr {$core_xc - 4 * $pair_width}]
set data_y [expr {$core_y1 - $north_strip - $data_height}]
foreach entry [lsort -index 0 -integer $data_macros] {
  lassign $entry column half inst
  set pair_x [expr {$row_x0 + $column * $pair_width}]
  if {$half == 0} {
    put_macro $inst $pair_x $data_y R180
  } else {
    put_macro $inst [expr {$pair_x + $data_width + $channel}] $data_y MX
  }
}

# Tag macros back to back at the center, pins out to the lookup logic on both sides
set middle_gap 10.0
set tag_width [macro_width [lindex $tag_macros 0 1]]
set tag_height [macro_height [lindex $tag_macros 0 1]]
set middle_top [expr {$data_y - $middle_gap}]
foreach entry $tag_macros {
  lassign $entry pair inst
  if {$pair == 0} {
    put_macro $inst [expr {$core_xc - $tag_width}] [expr {$middle_top - $tag_height}] R0
  } else {
    put_macro $inst $core_xc [expr {$middle_top - $tag_height}] MY
  }
}

# Waiter macros in back-to-back pairs beside the tags
# The inner bank of each pair faces the lookup logic next to the tags, the outer one the logic of its
# side band.
set lookup_gap 24.0
set waiter_width [macro_width [lindex $waiter_macros 0 1]]
set waiter_height [macro_height [lindex $waiter_macros 0 1]]
set waiter_y [expr {$middle_top - $waiter_height}]
set west_inner [expr {$core_xc - $tag_width - $lookup_gap - $waiter_width}]
set east_inner [expr {$core_xc + $tag_width + $lookup_gap}]
foreach entry $waiter_macros {
  lassign $entry bank inst
  switch $bank {
    0 { put_macro $inst [expr {$west_inner - $waiter_width}] $waiter_y R0 }
    1 { put_macro $inst $west_inner $waiter_y MY }
    2 { put_macro $inst $east_inner $waiter_y R0 }
    3 { put_macro $inst [expr {$east_inner + $waiter_width}] $waiter_y MY }
  }
}
