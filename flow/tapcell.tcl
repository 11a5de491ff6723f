# Halos, channel blockages and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0
set shortest_row 14.0

# Block the channels between the halves of each data column
# No row under 14 um next to a macro gets a tap, so the channels carry only wires.
set data_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend data_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set data_boxes [lsort -integer -index 0 $data_boxes]
set row_y0 [lindex $data_boxes 0 1]
set row_y1 [lindex $data_boxes 0 3]
set channels 0
set mouth [expr {round(3.0 * $dbu)}]
for {set i 0} {$i < [llength $data_boxes] - 1} {incr i} {
  set gap_x0 [lindex $data_boxes $i 2]
  set gap_x1 [lindex $data_boxes [expr {$i + 1}] 0]
  if {$gap_x1 > $gap_x0} {
    odb::dbBlockage_create $block $gap_x0 $row_y0 $gap_x1 $row_y1
    incr channels
  }
}

# Keep the global placement out of the north mouth of each channel
# The read data of both halves leaves the channel at its north end, and cells packed above it left
# a global-route overflow at the corner of the macro. The blockage is soft because the taps of the
# north strip rows fall inside it.
for {set i 0} {$i < [llength $data_boxes] - 1} {incr i 2} {
  set gap_x0 [lindex $data_boxes $i 2]
  set gap_x1 [lindex $data_boxes [expr {$i + 1}] 0]
  if {$gap_x1 > $gap_x0} {
    set mouth_blockage [odb::dbBlockage_create $block $gap_x0 $row_y1 $gap_x1 [expr {$row_y1 + $mouth}]]
    $mouth_blockage setSoft
  }
}

# Block the strips between the data row and the core sides where they are too narrow for taps
set core [$block getCoreArea]
set side_strips 0
set strips [list [list [$core xMin] [lindex $data_boxes 0 0]] [list [lindex $data_boxes end 2] [$core xMax]]]
foreach strip $strips {
  lassign $strip strip_x0 strip_x1
  if {$strip_x1 > $strip_x0 && ($strip_x1 - $strip_x0) < ($shortest_row + $halo) * $dbu} {
    odb::dbBlockage_create $block $strip_x0 $row_y0 $strip_x1 $row_y1
    incr side_strips
  }
}
puts "Placement blockages: $channels data channels, $side_strips narrow side strips"

# Cut rows round the macros, drop pieces too short for a tap, and place taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width $shortest_row
