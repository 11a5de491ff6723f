# Layout settings for tanglang_l1t

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME     = tanglang_l1t
export DESIGN_NICKNAME = tanglang_l1t
export PLATFORM        = asap7
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)

# Libraries: three thresholds; slow and fast corners for the flow, and typical for the views; the
# macros' typical view in each
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
macro_names            = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells the layout may not use
# The platform sets this list plainly, so it is overridden here. DFFHQx4 has no scan twin, and the
# scan flops stay free so that repair can size them after the swap. The small xp cells, which the
# platform bars against congestion, are freed for repair because the worst paths are logic deep.
override export DONT_USE_CELLS = *x1p*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Floorplan: the outline at RTL freeze, derived in the specification
export DIE_AREA  = 0 0 354.780 198.990
export CORE_AREA = 2.16 2.16 352.620 196.830
export POST_FLOORPLAN_TCL  = $(flow_dir)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(flow_dir)/tapcell.tcl
export PDN_TCL             = $(flow_dir)/pdn.tcl
export POST_PDN_TCL        = $(flow_dir)/bumps.tcl

# Pins: vertical layers on the north and south edges, horizontal on the east
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
export IO_PLACER_V          = M5 M7
export IO_PLACER_H          = M4 M6
export PLACE_PINS_ARGS      = -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# Routing layers: signals on M2 to M7, M8 and M9 for power
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export LAYER_PARASITICS_FILE = $(flow_dir)/layer_rc.tcl

# Placement
export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(flow_dir)/scan_place.tcl
export PRE_RESIZE_TCL         = $(flow_dir)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL  = $(flow_dir)/place_repair.tcl

# Clock trees: own trunk to the group gates, then register trees below them
export PRE_CTS_TCL            = $(flow_dir)/clock_trunk.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 32
export CTS_CLUSTER_DIAMETER   = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(flow_dir)/cts_repair.tcl
export LAYOUT_SDC             = $(abspath $(flow_dir)/../constraints/layout.sdc)
# Keep the block's own margins in every repair: 10 ps of setup at SS and 5 ps of hold at FF
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL   = $(flow_dir)/global_route.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 100 -verbose
export POST_FINAL_REPORT_TCL  = $(flow_dir)/final_report.tcl
export POST_GLOBAL_ROUTE_TCL  = $(flow_dir)/route_check.tcl

# Let detailed routing start on as many overflowing gcell edges as the route_overflow row of
# signoff/pending gives as its first figure, and on none without that row
# This is a waiver of the rule that detailed routing starts without overflow, and the CI route check
# holds the route to the same figure.
export ROUTE_OVERFLOW_WAIVER := $(shell sed -n 's/^route_overflow[[:space:]]\{1,\}\([0-9]\{1,\}\)[[:space:]].*/\1/p' \
                                  $(flow_dir)/../signoff/pending)
