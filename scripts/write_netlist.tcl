# Logical netlist of a layout database

foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "netlist: $name is not set"
    exit 1
  }
}
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances in $::env(NETLIST_DB)"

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
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
puts "netlist: written to $::env(NETLIST_OUT)"
