# Team tools for synthesis and layout

TOOLS_MK_INCLUDED := 1

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr

# Run the synthesis script with a run record beside the netlist
SYNTH_RUN = $(SYNTH_EXE) --run-record $(SYNTH_OUT_DIR)/run_record.json $(CURDIR)/tools/synth.tcl

# Hand the router to the layout flow
PNR_MAKE_ARGS = OPENROAD_EXE=$(PNR_EXE)

# Keep the tree builder from spending skew on data paths, which would move the port registers
# away from the mean arrival that the port budgets count from, and keep the tree through repair
export CLOCK_TREE_EXTRA_ARGS = -max_skew 0
