# Hand-off views of one mode and one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the final layout with the hand-off parasitics
# Only this corner's libraries are loaded, because a session with several gives the fast view the
# slow clock-to-output delays. The mode's constraints come without set_driving_cell, which would
# count the port driver into every arc of the model. The parasitics are read before the constraints,
# so that the mean clock arrival is taken on the extracted wires, and again after them for the loads.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the timing model of this corner
set name tanglang_l1t_${mode}_$corner
write_timing_model -corner $corner -library_name $name $views/$name.lib
puts "Views: wrote $name.lib"

# Write the abstract once, with the functional mode at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tanglang_l1t.lef
  puts "Views: wrote tanglang_l1t.lef"
}
