# Tanglang-L1T build

include tools/tools.mk
include flow/flow.mk
include tools/scan.mk
include tools/equiv.mk
-include model/model.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG  = signoff/tanglang_l1t.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT     = build/signoff
# Time-outs of the sign-off configuration: whole, or ci for the test command (signoff/pace_*.toml)
SIGNOFF_PACE   ?= whole

.DEFAULT_GOAL := help
.PHONY: help ci bench function faults flow-slack early floorplan-check route-check eco-check gate-tests signoff \
        signoff-func signoff-shift signoff-whole own-checks

help:
	@echo "make ci          what continuous integration runs"
	@echo "make bench       the testbench on the RTL, through sign-off's bench check"
	@echo "make faults      the planted faults of the design review, each caught by the bench"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make signoff     the whole level from a clean build, both modes, and the own checks"
	@echo "make views       the hand-off views of the final layout, with their manifest"
	@echo "make view-checks each hand-off view read back against the layout and the block's timing"
	@echo "make model       the protocol models (not part of CI)"

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

# Bench, mutants and coverage
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D pace=$(SIGNOFF_PACE) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# Planted faults of the design review findings, each of which a named bench run must catch
faults:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only faults -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/faults

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D pace=$(SIGNOFF_PACE) --early $(FLOW_RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early-func
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=shift -D pace=$(SIGNOFF_PACE) --early $(FLOW_RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early-shift

# Floorplan and scan rules on the placed design
floorplan-check: place
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.def --config flow/config.mk --allow-unstitched

# Setup slack that the flow reports after placement, against the pending list
# Hold is not gated here: before the clock tree the clocks are ideal and no hold repair has run, and
# the placed figure has moved between -3.9 and +0.1 ps over the recorded runs. Hold is gated on the
# ECO's layout (eco-check).
flow-slack: place
	python3 scripts/check_flow_slack.py $(FLOW_WORK)/logs/asap7/tanglang_l1t/base/3_5_place_dp.log --stage place \
	  --kinds setup

# Overflow of the full global route and markers of the detailed router, against the pending list
# Every gate runs, and the target fails after them if one failed.
ROUTE_REPORTS = $(FLOW_WORK)/reports/asap7/tanglang_l1t/base
ROUTE_LOGS    = $(FLOW_WORK)/logs/asap7/tanglang_l1t/base
route-check: route
	status=0; \
	python3 scripts/check_route.py overflow $(ROUTE_REPORTS)/congestion_final.rpt || status=1; \
	python3 scripts/check_route.py drc $(ROUTE_REPORTS)/5_route_drc.rpt --log $(ROUTE_LOGS)/5_2_route.log || status=1; \
	exit $$status

# Markers of the ECO's detailed route, and the setup and hold of its layout, which is the one signed off
# The ECO times its final layout on the extracted wires in each mode at both corners, and the worst
# corner of each mode is gated. The flow's final report is not, because it keeps the layout
# constraints, which time scan_en at one core period as no mode does. The ECO is made in the recipe,
# after the route check, so that its make never runs the stock flow beside another.
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/tanglang_l1t/eco
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/tanglang_l1t/eco
eco-check: route-check
	$(MAKE) --no-print-directory eco
	status=0; \
	python3 scripts/check_route.py drc $(ECO_REPORTS)/eco_route_drc.rpt --log $(ECO_LOGS)/6_0_eco.log \
	  --key eco_route_drc || status=1; \
	python3 scripts/check_flow_slack.py $(ECO_LOGS)/6_0_eco.log --stage eco_func --corner-lines "ECO final func" \
	  || status=1; \
	python3 scripts/check_flow_slack.py $(ECO_LOGS)/6_0_eco.log --stage eco_shift --corner-lines "ECO final shift" \
	  || status=1; \
	exit $$status

# Each gate on small good and bad inputs, where every bad one must fail
gate-tests:
	python3 tests/gates/run_gate_tests.py

# The function checks go side by side with the flow, its checks and the synthesis netlist's proof.
# The function checks are the longest step, so the rest runs at a lower CPU priority (nice 10), which
# changes no result, with at most three of its recipes at a time. The routed netlist's proof comes
# last.
CI_NICE ?= 10
.PHONY: ci-parallel ci-flow
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-parallel SIGNOFF_PACE=ci
	$(MAKE) --no-print-directory equiv-layout

ci-parallel: function ci-flow

ci-flow:
	nice -n $(CI_NICE) $(MAKE) --no-print-directory -j 3 --output-sync=target gate-tests flow-slack early \
	  floorplan-check route-check eco-check equiv-synth

# Whole sign-off of both modes
# Each variant runs at four jobs, and the second starts SIGNOFF_STAGGER seconds after the first, when
# the first has passed its memory peak (23 GB alone at four jobs on run Z13). At three jobs a variant
# timed the shift mode's exception audit only after the func mode's: the audit sessions of one mode's
# three corners take all three jobs while they wait for the one audit that they share. The shift audit
# is the longest step of a whole run (one path search from each of the 1,966 ports before and after the
# exceptions, a few seconds each), so it must start beside the func audit. At four jobs each, started
# together, the first half hour took the machine to 45 GB and its memory ended the func variant.
# --record keeps each run's main figures in runs/signoff.csv for the record check.
SIGNOFF_WHOLE_JOBS ?= 4
SIGNOFF_STAGGER    ?= 720

signoff-func:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_JOBS) --record --out $(SIGNOFF_OUT)/tanglang_l1t-func

signoff-shift:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=shift -j $(SIGNOFF_WHOLE_JOBS) --record --out $(SIGNOFF_OUT)/tanglang_l1t-shift

signoff-whole:
	scripts/peak_memory.sh $(SIGNOFF_OUT)/whole.usage sh -c '$(MAKE) --no-print-directory signoff-func & first=$$!; \
	  sleep $(SIGNOFF_STAGGER); $(MAKE) --no-print-directory signoff-shift; second=$$?; \
	  wait $$first && exit $$second'

# Own checks of the final layout
own-checks: eco
	$(MAKE) $(ECO_RESULTS)/6_final.rcx.spef
	$(MAKE) floorplan-check
	$(MAKE) scan-checks SCAN_RESULTS=$(ECO_RESULTS) SCAN_SPEF=$(ECO_RESULTS)/6_final.rcx.spef \
	  SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# The level from a clean build to the ECO's GDS, both modes' sign-off, the views and the own checks
# Each step is a target of its own, so that a stopped run can go on from the step that it reached.
signoff: flow-clean
	$(MAKE) eco
	$(MAKE) signoff-whole
	$(MAKE) own-checks
	$(MAKE) views

# Draw the final layout for the README
ROUTED_PNG ?= $(CURDIR)/doc/images/tanglang_l1t_routed.png
ROUTED_DEF ?= $(FLOW_WORK)/results/asap7/tanglang_l1t/eco/6_final.def
.PHONY: picture-routed
picture-routed:
	@mkdir -p $(FLOW_WORK)/reports
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_HIDE='Nets/Signal' PICTURE_PNG=$(FLOW_WORK)/reports/tanglang_l1t_routed_full.png \
	openroad -no_init -exit $(CURDIR)/flow/picture.tcl
	convert $(FLOW_WORK)/reports/tanglang_l1t_routed_full.png -resize 1200x -colors 32 -strip $(ROUTED_PNG)
	@ls -l $(ROUTED_PNG)
