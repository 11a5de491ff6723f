# Extraction of a routed layout

# Read the layout from its DEF, as sign-off does
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]

# Extract with the platform's rules and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: wrote $::env(EXTRACT_SPEF)"
