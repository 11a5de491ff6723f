# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the grid analysis on a grid that reaches M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

source [file join [file dirname [info script]] via_resistance.tcl]
