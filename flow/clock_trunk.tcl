# Clock trunk and group gates

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set segment [expr {round(150.0 * $dbu)}]

# Estimate clock wires on M5, which carries the trunk and the upper tree
set_wire_rc -clock -layer M5

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Put a trunk buffer at a place and give it a net of its own to drive
proc trunk_buffer {name x y input} {
  set master $::trunk_master
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set x [clear_of_macros $x $y $::macro_keepouts]
  [$inst findITerm A] connect $input
  set output [new_clock_net ${name}_net]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Find the group gates
set gates {}
set pclk_gate NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_test_clock\W+g_group\W+(\d)\W+u_gate\W+u_icg$} $name -> group]} {
    dict set gates $group $inst
  } elseif {[regexp {^u_test_clock\W+u_pclk_gate\W+u_icg$} $name]} {
    set pclk_gate $inst
  }
}
if {[dict size $gates] != 4 || $pclk_gate eq "NULL"} {
  utl::error FLW 970 "Expected four clk group gates and one pclk gate, found [dict size $gates]."
}

# Give the gates the drive and threshold of the tree buffers
foreach gate [concat [dict values $gates] [list $pclk_gate]] {
  $gate swapMaster $gate_master
}

# Take the macros off their group clocks
# The tree builder would give them a tree of their own, clocked well ahead of the registers, so
# they are hung on the register tree of their group once it is built.
set ::clock_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set group ""
  dict for {index gate} $gates {
    if {[[$gate findITerm GCLK] getNet] eq $net} {
      set group $index
    }
  }
  if {$group eq ""} {
    utl::error FLW 971 "Macro [$inst getName] is on no group clock."
  }
  $pin disconnect
  lappend ::clock_macros [list [$inst getName] $group]
}
puts "Clock trunk: [llength $::clock_macros] macros taken off their group clocks"

# Macro outlines widened by the room that their pin walls need
# A group gate and its root buffers set at a macro's pin wall took the tracks that the macro's pins
# need, and left a global-route overflow there.
set pin_room [expr {round(6.0 * $dbu)}]
set ::macro_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_keepouts [list [expr {[$box xMin] - $pin_room}] [$box yMin] [expr {[$box xMax] + $pin_room}] [$box yMax]]
  }
}

# Move a point sideways out of every widened macro outline
proc clear_of_macros {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return $x
}

# Move each group gate to the centre of its registers
dict for {group gate} $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set y [expr {$sum_y / $count}]
  set x [clear_of_macros [expr {$sum_x / $count}] $y $::macro_keepouts]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  $gate setPlacementStatus PLACED
  dict set gate_place $group [list $x $y]
  puts [format "Clock trunk: group gate %d at %.1f %.1f um for %d registers" $group \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}

# Lay the trunk as an H from the east clock pin
# A chain of buffers runs from the pin to the split point, which feeds one buffer midway between
# groups 0 and 1 and one midway between groups 2 and 3, so that every gate sits at the same
# depth and nearly the same wire length from the pin.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] - 2 * $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [dict get $gate_place 0] g0_x g0_y
lassign [dict get $gate_place 1] g1_x g1_y
lassign [dict get $gate_place 2] g2_x g2_y
lassign [dict get $gate_place 3] g3_x g3_y
set west_x [expr {($g0_x + $g1_x) / 2}]
set west_y [expr {($g0_y + $g1_y) / 2}]
set east_x [expr {($g2_x + $g3_x) / 2}]
set east_y [expr {($g2_y + $g3_y) / 2}]
set split_x [expr {($west_x + $east_x) / 2}]
set split_y [expr {($west_y + $east_y) / 2}]

# Walk from the pin to the split point, first along the pin's row and then up
set net [trunk_buffer clk_trunk_0 $pin_x $pin_y $clock_net]
set x $pin_x
set y $pin_y
set index 1
while {$x - $split_x > $segment} {
  set x [expr {$x - $segment}]
  set net [trunk_buffer clk_trunk_$index $x $y $net]
  incr index
}
while {abs($split_y - $y) > $segment} {
  set y [expr {$y + ($split_y > $y ? $segment : -$segment)}]
  set net [trunk_buffer clk_trunk_$index $x $y $net]
  incr index
}
set split_net [trunk_buffer clk_trunk_split $split_x $split_y $net]
set west_net [trunk_buffer clk_trunk_west $west_x $west_y $split_net]
set east_net [trunk_buffer clk_trunk_east $east_x $east_y $split_net]

# Route the trunk at double width and spacing
# Its wires run up to 150 um between buffers on M4 to M7, and at the layers' own width their
# resistance took about 20 ps of the insertion delay at SS.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[regexp {^clk_trunk_\w+_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Hang the gates on the trunk ends
foreach {group net} [list 0 $west_net 1 $west_net 2 $east_net 3 $east_net] {
  set pin [[dict get $gates $group] findITerm CLK]
  $pin disconnect
  $pin connect $net
}

# Give the other registers of the ungated clock a branch of their own
# The phase counter, the group enables and the core reset synchronizer would otherwise be clocked
# straight from the pin, far ahead of the port registers that the reset synchronizer joins. The
# branch taps the split point and is padded to the mean arrival after the tree is built.
set ::clock_ungated_net [new_clock_net clk_ungated]
set ungated_driver [odb::dbInst_create $block $::trunk_master clk_ungated_0]
[$ungated_driver findITerm A] connect $split_net
[$ungated_driver findITerm Y] connect $::clock_ungated_net
$ungated_driver setLocation [expr {$split_x + [$::trunk_master getWidth]}] $split_y
$ungated_driver setPlacementStatus PLACED
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_0"} {
    continue
  }
  $iterm disconnect
  $iterm connect $::clock_ungated_net
  incr moved
}
puts "Clock trunk: $index buffers from the pin to the split point, $moved ungated registers on clk_ungated"

# Build the trees below the gates and on the ungated branches only, so the trunk stays as laid
set tree_nets [list [$::clock_ungated_net getName] [[[$pclk_gate findITerm GCLK] getNet] getName] \
  [[[$block findBTerm pclk] getNet] getName]]
dict for {group gate} $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
# The trees get no wide-spacing rule. Their root nets crossed the pin wall of waiter bank 2 with
# double spacing, which left the last global-route overflow of the layout there.
set tree_args [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets]
if {[info exists ::env(CLOCK_TREE_EXTRA_ARGS)]} {
  lappend tree_args {*}$::env(CLOCK_TREE_EXTRA_ARGS)
}
set ::env(CTS_ARGS) $tree_args
puts "Clock trunk: trees on $tree_nets"
