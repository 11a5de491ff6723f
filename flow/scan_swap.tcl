# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "The design has no scan_en net."
}

# Tie scan inputs low until the chains are stitched
# One tie cell serves every flop. The net is left untouched by repair because stitching replaces it.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie_inst findITerm L] connect $tie_net

# Keep the shift clocking itself out of the chains
# The phase counter and group enables in u_test_clock steer the group gates during shift, and the
# reset synchronizers have asynchronous clears, which no scan flop has.
set keep_patterns {u_test_clock.*}

# Swap every functional flop for its scan twin
set swapped 0
set kept {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set keep 0
  foreach pattern $keep_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
$tie_net setDoNotTouch 1
puts "Scan swap: $swapped flops to their scan twins, [llength $kept] kept plain"
foreach name $kept {
  puts "  kept $name"
}

# Report the flops that have no scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
    if {![regexp {^DFF[HL]QN} $master_name]} {
      puts "  no twin [$inst getName] ($master_name)"
    }
  }
}
