# Clock sinks of the group gates in the synthesis database

read_db $::env(EQUIV_SYNTH_DB)
set block [ord::get_db_block]

# List every sink of each group gate
set out [open $::env(EQUIV_CLOCK_MAP) w]
set sinks 0
foreach gate [$block getInsts] {
  if {![regexp {^u_test_clock\W+(g_group\W+\d\W+u_gate|u_pclk_gate)\W+u_icg$} [$gate getName]]} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      puts $out [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName]]
      incr sinks
    }
  }
}
close $out
puts "Equivalence clock map: $sinks sinks of the group gates in $::env(EQUIV_SYNTH_DB)"
