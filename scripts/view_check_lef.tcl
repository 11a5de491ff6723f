# Abstract check against the layout

foreach name {VIEW_LEFS VIEW_DEF VIEW_ABSTRACT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lef check: $name is not set"
    exit 1
  }
}
set misses {}

# Read the layout, then the abstract as a library of its own
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set top [$block getName]
read_lef -library $::env(VIEW_ABSTRACT)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "lef check: [file tail $::env(VIEW_ABSTRACT)] has no macro $top"
  puts "lef check: FAIL"
  exit 1
}
puts "lef check: [file tail $::env(VIEW_ABSTRACT)] against [file tail $::env(VIEW_DEF)]"

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc box_text {layer box} {
  return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Compare the outline
set die [$block getDieArea]
set die_size "[microns [$die dx]] x [microns [$die dy]]"
set abstract_size "[microns [$master getWidth]] x [microns [$master getHeight]]"
lassign [$master getOrigin] origin_x origin_y
puts "lef check: outline $abstract_size um, layout die $die_size um"
if {$abstract_size ne $die_size} {
  lappend misses "outline $abstract_size um, the layout's die is $die_size um"
}
if {[$die xMin] != 0 || [$die yMin] != 0 || $origin_x != 0 || $origin_y != 0} {
  lappend misses "die origin ([microns [$die xMin]], [microns [$die yMin]]), abstract origin\
    ([microns $origin_x], [microns $origin_y]); both must be 0 0"
}

# Compare every pin's direction, use and shapes
set pin_count 0
set shape_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend misses "pin $name is missing from the abstract"
    continue
  }
  incr pin_count
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend misses "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract,\
      [$bterm getIoType] [$bterm getSigType] in the layout"
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set layout_shapes [lsort -unique $layout_shapes]
  set abstract_shapes [lsort -unique $abstract_shapes]
  incr shape_count [llength $layout_shapes]
  if {$layout_shapes ne $abstract_shapes} {
    set first ""
    foreach shape $layout_shapes {
      if {$shape ni $abstract_shapes} {
        set first $shape
        break
      }
    }
    lappend misses "pin $name has [llength $abstract_shapes] shapes in the abstract and\
      [llength $layout_shapes] in the layout, which differ (layout shape '$first' not in the abstract)"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend misses "pin [$mterm getName] of the abstract is not in the layout"
  }
}
puts "lef check: $pin_count of [llength [$block getBTerms]] layout pins compared, $shape_count shapes"

# Find the routing layers that hold shapes in the layout
# Supply wires and vias, the masters' pins and obstructions, and the signal wires are searched
# until every routing layer has been seen.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set used {}
proc use {layer} {
  global used
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set used [$layer getName] 1
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL"} {
          use [$via getBottomLayer]
          use [$via getTopLayer]
        }
      } else {
        use [$box getTechLayer]
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach cell [dict values $masters] {
  foreach box [$cell getObstructions] {
    use [$box getTechLayer]
  }
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        use [$box getTechLayer]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[dict size $used] == [llength $routing_layers]} {
    break
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    use [$decoder getLayer]
  }
}
set used_layers [lsort [dict keys $used]]
puts "lef check: routing layers with shapes in the layout: $used_layers"

# Compare the obstructions
# Each layer that holds shapes must be blocked over the whole outline, so that the level above
# routes nothing through the block on it.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set blocked [$layer getName] 1
  }
}
set blocked_layers [lsort [dict keys $blocked]]
puts "lef check: routing layers blocked over the outline: $blocked_layers"
foreach layer $used_layers {
  if {$layer ni $blocked_layers} {
    lappend misses "layer $layer holds shapes in the layout but is not blocked over the outline"
  }
}
foreach layer $blocked_layers {
  if {$layer ni $used_layers} {
    lappend misses "layer $layer is blocked in the abstract but holds no shape in the layout"
  }
}

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "lef check: MISS $miss"
  }
  puts "lef check: FAIL, [llength $misses] misses"
  exit 1
}
puts "lef check: PASS, $pin_count pins, outline $abstract_size um, [llength $blocked_layers] blocked layers"
exit 0
