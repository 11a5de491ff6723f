# Simulator and router calls of the scan and sign-off checks

SIM_EXE ?= poppy
PNR_EXE ?= /usr/local/bin/laypnr

# Four-state runs from the kit's cell models, with their timing checks off
SCAN_SIM  = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --top l1t_scan_tb -f
RESET_SIM = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --top l1t_reset_tb -f
PNR_BATCH = $(PNR_EXE) -exit

SCAN_RESULTS   ?= $(or $(FLOW_RESULTS),$(CURDIR)/build/flow/results/asap7/tanglang_l1t/base)
SCAN_NETLIST   ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS    ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_DB        ?= $(SCAN_RESULTS)/6_final.odb
SCAN_PLACED_DB ?= $(SCAN_RESULTS)/3_place.odb
SCAN_TREE_DB   ?= $(SCAN_RESULTS)/4_cts.odb
SCAN_SPEF      ?=
RESET_NETLIST  ?= $(SCAN_NETLIST)

.PHONY: scan-checks scan-shift reset-xcheck check-chains check-cells check-insertion

scan-checks: check-chains check-cells check-insertion scan-shift reset-xcheck

scan-shift:
	SCAN_SIM="$(SCAN_SIM)" tclsh scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(SCAN_CHAINS)

reset-xcheck:
	RESET_SIM="$(RESET_SIM)" tclsh scripts/reset_xcheck.tcl $(RESET_NETLIST)

check-chains:
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) $(PNR_BATCH) scripts/check_chains.tcl

check-cells:
	SCAN_DB=$(SCAN_PLACED_DB) CELL_CHECKS=utilization $(PNR_BATCH) scripts/check_cells.tcl
	SCAN_DB=$(SCAN_DB) CELL_CHECKS="slvt hold" $(PNR_BATCH) scripts/check_cells.tcl

check-insertion:
	SCAN_DB=$(SCAN_TREE_DB) SCAN_SPEF=$(SCAN_SPEF) $(PNR_BATCH) scripts/check_insertion.tcl
