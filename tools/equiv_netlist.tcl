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
