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

# Write a copy with every clock sink on the group gate that the RTL gives it
# With scan_en held at 0 every group gate is open, so this copy differs from the layout's netlist only
# in clock pins. Its proof tells whether anything but the regrouping stays open.
if {[info exists ::env(EQUIV_CLOCK_MAP)] && $::env(EQUIV_CLOCK_MAP) ne ""} {
  set in [open $::env(EQUIV_CLOCK_MAP)]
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
    set iterm [$inst findITerm $pin]
    set net [[$gate findITerm GCLK] getNet]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  close $in
  puts "Equivalence netlist: $moved clock sinks put back on the RTL's group gates, $missing not found"
  write_verilog -remove_cells $physical_cells $::env(EQUIV_RTL_CLOCKS_COPY)
}

