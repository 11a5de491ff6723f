# Synthesis with stages for the equivalence proof

# Add the stages to the synthesis script's own run
# The stages leave the netlist as it is, so the proof can take them as hints for the flow's netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(SYNTH_OUT_DIR)/stages {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
