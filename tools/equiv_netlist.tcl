# Layout netlist for the equivalence proof

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
puts "Equivalence netlist: [llength [$block getInsts]] instances in $::env(EQUIV_DB)"

# Leave out cells with supply pins alone
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)

# Write a copy without the scan outputs
# The ports are dropped in this session only, and their nets stay as wires.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(EQUIV_REMOVED_PORT)* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "Equivalence netlist: $removed scan output bits taken off the copy"
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST_COPY)

# Write copies with clock sinks put back on the group gate that the RTL gives them
# With scan_en held at 0 every group gate is open, so these copies differ from the layout's netlist
# only in clock pins. The first puts back the macros alone, the second every sink. Their proofs tell
# which of the moved pins stay open.
proc restore_clocks {block map_path macros} {
  set in [open $map_path]
  set moved 0
  set missing 0
  while {[gets $in line] >= 0} {
    lassign $line name pin gate_name
    set inst [$block findInst $name]
    set gate [$block findInst $gate_name]
    if {$inst eq "NULL" || $gate eq "NULL"} {
      incr missing
      continue
    }
    if {$macros && [[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [[$gate findITerm GCLK] getNet]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  close $in
  return [list $moved $missing]
}

if {[info exists ::env(EQUIV_CLOCK_MAP)] && $::env(EQUIV_CLOCK_MAP) ne ""} {
  lassign [restore_clocks $block $::env(EQUIV_CLOCK_MAP) 1] moved missing
  puts "Equivalence netlist: $moved macro clock pins put back on the RTL's group gates, $missing sinks not found"
  write_verilog -remove_cells $physical_cells $::env(EQUIV_MACRO_CLOCKS_COPY)
  lassign [restore_clocks $block $::env(EQUIV_CLOCK_MAP) 0] moved missing
  puts "Equivalence netlist: $moved further clock sinks put back, $missing not found"
  write_verilog -remove_cells $physical_cells $::env(EQUIV_RTL_CLOCKS_COPY)
}
