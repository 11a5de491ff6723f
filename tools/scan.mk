# Simulator and router calls of the scan and sign-off checks

SIM_EXE ?= poppy
PNR_EXE ?= /usr/local/bin/laypnr

# Four-state runs from the kit's cell models, with their timing checks off
SCAN_SIM  = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --top l1t_scan_tb -f
RESET_SIM = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --top l1t_reset_tb -f
PNR_BATCH = $(PNR_EXE) -threads 4 -exit

# Take the last stage of the newest flow run
# The final stage has its own netlist and parasitics. An earlier stage gets a netlist written from its
# database, and its wires are estimated from the placement.
ifndef LAYOUT_STAGE_INCLUDED
include $(CURDIR)/tools/layout_stage.mk
endif
SCAN_RESULTS ?= $(or $(FLOW_RESULTS),$(CURDIR)/build/flow/results/asap7/tanglang_l1t/base)
SCAN_STAGE   ?= $(call last_stage,$(SCAN_RESULTS))
SCAN_DB      ?= $(SCAN_RESULTS)/$(SCAN_STAGE).odb
SCAN_CHAINS  ?= $(CURDIR)/flow/scan_chains.txt
SCAN_WORK     = $(CURDIR)/build/scan
ifeq ($(SCAN_STAGE),6_final)
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_SPEF    ?= $(SCAN_RESULTS)/6_final.spef
else
SCAN_NETLIST ?= $(SCAN_WORK)/netlist/$(SCAN_STAGE).v
SCAN_SPEF    ?=
endif
RESET_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-checks scan-stage scan-shift reset-xcheck check-chains check-cells check-insertion

# Run every check, and fail at the end if any failed
scan-checks: scan-stage
	@failed=""; \
	for check in check-chains check-cells check-insertion scan-shift reset-xcheck; do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=$(SCAN_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan checks: FAIL on $(SCAN_STAGE):$$failed"; exit 1; fi; \
	echo "scan checks: PASS on $(SCAN_STAGE)"

scan-stage:
	@[ -n "$(SCAN_STAGE)" ] || { echo "scan checks: no layout database in $(SCAN_RESULTS)"; exit 1; }
	@echo "scan checks: $(SCAN_DB)"

# Write the netlist of a database that has none of its own
$(SCAN_WORK)/netlist/%.v: $(SCAN_RESULTS)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_BATCH) scripts/write_netlist.tcl

scan-shift: scan-stage $(SCAN_NETLIST)
	SCAN_SIM="$(SCAN_SIM)" tclsh scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(SCAN_CHAINS)

reset-xcheck: scan-stage $(RESET_NETLIST)
	RESET_SIM="$(RESET_SIM)" tclsh scripts/reset_xcheck.tcl $(RESET_NETLIST)

check-chains: scan-stage
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) $(PNR_BATCH) scripts/check_chains.tcl

check-cells: scan-stage
	SCAN_DB=$(SCAN_DB) $(PNR_BATCH) scripts/check_cells.tcl

check-insertion: scan-stage
	SCAN_DB=$(SCAN_DB) SCAN_SPEF=$(SCAN_SPEF) $(PNR_BATCH) scripts/check_insertion.tcl
