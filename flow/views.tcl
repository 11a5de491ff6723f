# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the final layout with its extracted wires
# Only this corner's libraries are loaded, because a session with both gives the fast view the
# slow clock-to-output delays. The constraints come without set_driving_cell, which would count
# the port driver into every arc of the model.
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -corner $corner -library_name tanglang_l1t_$corner $views/tanglang_l1t_$corner.lib
puts "Views: wrote tanglang_l1t_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tanglang_l1t.lef
  puts "Views: wrote tanglang_l1t.lef"
}
