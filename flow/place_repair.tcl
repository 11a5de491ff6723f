# Setup repair on the placement

# Repair setup on placement wires, then legalize what moved
# The barred cells are not kept in the database, so they are barred again for this step.
set_dont_use $::env(DONT_USE_CELLS)

# Let the repair spend area for time
# The core has about 14,000 um2 free after placement, nearly as much as the cells take, while the
# repair's default price stops it with the clock still missed by a few percent.
set_opt_config -area_per_period 10

estimate_parasitics -placement

# Rebuild the buffer trees before the timing repair
# Timing-driven placement leaves the wide selects, such as the write data select of each data column,
# behind long chains of buffers. Started on those, the timing repair judged the clock out of reach
# after its first steps and stopped with the select still chained (-160 to -200 ps). Trees built for
# load and slew first let it close.
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] place_reports.tcl]
