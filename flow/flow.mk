# Synthesis, floorplan and placement targets

ifndef TOOLS_MK_INCLUDED
include $(CURDIR)/tools/tools.mk
endif

FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/tanglang_l1t/base
SYNTH_OUT_DIR ?= $(FLOW_WORK)/synth
FLOW_NETLIST  = $(SYNTH_OUT_DIR)/tanglang_l1t.v
FLOW_SDC     ?= $(CURDIR)/constraints/func.sdc
FLOW_THREADS ?= 8
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Leave the MSHR size empty to build the RTL's own, or override it for a size sweep
# The netlist is rebuilt whenever the value changes.
MSHR_ENTRIES ?=
SYNTH_PARAMETER_FILE = $(SYNTH_OUT_DIR)/parameters.txt
$(shell mkdir -p $(SYNTH_OUT_DIR); echo "MSHR_ENTRIES=$(MSHR_ENTRIES)" | cmp -s - $(SYNTH_PARAMETER_FILE) || \
  echo "MSHR_ENTRIES=$(MSHR_ENTRIES)" > $(SYNTH_PARAMETER_FILE))

# Cells barred in synthesis; the layout's own list is in flow/config.mk
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_MACROS   = fakeram_256x128 fakeram7_128x64 fakeram7_64x256

# Keep the flow from rebuilding the netlist that synthesis wrote
# The stock flow's stages must run one after another, so its make runs serially even where this one
# runs several targets side by side.
FLOW_MAKE = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(FLOW_SDC) \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST) $(PNR_MAKE_ARGS) \
            -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place floorplan-clean place-clean flow-clean

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(SYNTH_PARAMETER_FILE)
	@mkdir -p $(SYNTH_OUT_DIR)
	SYNTH_TOP=tanglang_l1t SYNTH_OUT_DIR=$(SYNTH_OUT_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(if $(MSHR_ENTRIES),MSHR_ENTRIES=$(MSHR_ENTRIES))" \
	$(SYNTH_RUN) > $(SYNTH_OUT_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT_DIR)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_OUT_DIR)/synth.log

# Hand the netlist to the flow as its synthesis result
# The flow takes both files as old under -o, so the database made from them is removed to have it
# read again.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place

# Restart from a stage whose hooks changed
floorplan-clean:
	$(FLOW_MAKE) clean_floorplan clean_place

place-clean:
	$(FLOW_MAKE) clean_place

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Draw the placed design
# The cells show only at 2400 pixels, so the picture is drawn that wide and then scaled down.
PICTURE_PNG ?= $(CURDIR)/doc/images/tanglang_l1t_placed.png
PICTURE_RAW  = $(FLOW_WORK)/reports/tanglang_l1t_placed_full.png
.PHONY: picture
picture:
	@mkdir -p $(dir $(PICTURE_PNG)) $(dir $(PICTURE_RAW))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(PICTURE_RAW) \
	openroad -no_init -exit $(CURDIR)/flow/picture.tcl
	convert $(PICTURE_RAW) -resize 1200x -colors 32 -strip $(PICTURE_PNG)
	@ls -l $(PICTURE_PNG)

# Run a script on the flow's design, with its libraries and settings
RUN_SCRIPT ?=
.PHONY: flow-run
flow-run:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(RUN_SCRIPT))

# Copy the chain definitions that the stitching writes, for the shift simulation and the hand-off
.PHONY: scan-chains
scan-chains:
	cp $(FLOW_RESULTS)/scan_chains.txt $(CURDIR)/flow/scan_chains.txt

# Copy the bump list that the grid step writes, for the sign-off configuration
.PHONY: bumps
bumps:
	cp $(FLOW_RESULTS)/bumps.toml $(CURDIR)/flow/bumps.toml

# Clock trees, routing and the final layout
.PHONY: cts route final cts-clean route-clean final-clean
cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) finish

cts-clean:
	$(FLOW_MAKE) clean_cts clean_route clean_finish

route-clean:
	$(FLOW_MAKE) clean_route clean_finish

final-clean:
	$(FLOW_MAKE) clean_finish

# Rerun one stage on the saved database of the stage before it, for example make redo-cts
redo-%:
	$(FLOW_MAKE) do-$*


# Extract a routed layout from its DEF with the open extractor, as sign-off does
# The layout tool's own extraction read clock and port paths up to 9 ps faster than sign-off, so the
# ECO and the insertion check time the layout on this one.
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7
EXTRACT_LEFS  = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(ASAP7_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
                $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram7_64x256,$(ASAP7_DIR)/lef/$(macro).lef)
# Keep the layouts that the pattern reaches
.PRECIOUS: %/6_final.gds %/6_final.def %/6_final.rcx.spef
%/6_final.rcx.spef: %/6_final.gds flow/extract.tcl flow/via_resistance.tcl
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$*/6_final.def EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	EXTRACT_SPEF=$@ openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit flow/extract.tcl \
	  > $*/6_final.rcx.log 2>&1 || (tail -20 $*/6_final.rcx.log; exit 1)

# Timing ECO on the routed layout
# The ECO reads the final layout with the parasitics of the open extractor, repairs what is left and
# saves the result as the filled stage of the eco variant, whose final report and GDS the stock flow
# then writes.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tanglang_l1t/eco
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.rcx.spef flow/eco.tcl
	$(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=$(FLOW_RESULTS) \
	  ECO_SPEF=$(FLOW_RESULTS)/6_final.rcx.spef RUN_LOG_NAME_STEM=6_0_eco
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of the ECO's layout
# GDS, abstract, netlist, SPEF, a timing model and constraints for each mode and corner, and the chain
# definitions, with a manifest. The corners slow, typ and fast are the sign-off's SS, TT and FF.
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
VIEWS_DIR     ?= $(FLOW_WORK)/views
VIEW_WORK      = $(FLOW_WORK)/views-check
VIEW_RUN      ?= $(notdir $(FLOW_WORK))
VIEW_THREADS  ?= $(FLOW_THREADS)
VIEW_PYTHON   ?= $(or $(PYTHON_EXE),python3)
VIEW_MODES     = func shift
VIEW_CORNERS   = slow typ fast
VIEW_CASES     = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(m)_$(c)))
VIEW_LIBS      = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/tanglang_l1t_$(case).lib)
VIEW_SDCS      = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(case).sdc)
VIEW_FILES     = $(addprefix $(VIEWS_DIR)/,tanglang_l1t.gds tanglang_l1t.lef tanglang_l1t.v tanglang_l1t.spef \
                 scan_chains.txt) $(VIEW_LIBS) $(VIEW_SDCS)
.PHONY: views views-manifest
views: $(VIEW_FILES) $(VIEWS_DIR)/manifest.txt

views-manifest: $(VIEWS_DIR)/manifest.txt

$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) final

# Copy the layout's own files
$(VIEWS_DIR)/tanglang_l1t.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/tanglang_l1t.v: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.v $@

# Hand off the open extractor's parasitics, which are those that sign-off extracts
# The layout tool's own SPEF of the final stage reads clock and port paths a few ps faster.
$(VIEWS_DIR)/tanglang_l1t.spef: $(ECO_RESULTS)/6_final.rcx.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Copy the chain definitions that the stitching wrote for this layout
# The ECO does not restitch, so the file of the layout it started from holds.
$(VIEWS_DIR)/scan_chains.txt: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/scan_chains.txt $@

# Write a timing model in a session of its own for each mode and corner
# Only the corner's libraries are loaded, because a session with several gives the fast model the
# slow clock-to-output delays. The mode's constraints come without set_driving_cell, which would
# count the port driver into every arc of the model. The abstract is written in the func slow session.
$(VIEW_WORK)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	sed -e '/^set_driving_cell/d' $< > $@

view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))
.SECONDEXPANSION:
$(VIEWS_DIR)/tanglang_l1t_%.lib: $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/tanglang_l1t.spef \
                                 $(VIEW_WORK)/$$(word 1,$$(subst _, ,$$*))_model.sdc flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$(view_corner) \
	  VIEW_MODE=$(view_mode) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEW_WORK)/$(view_mode)_model.sdc \
	  VIEW_SPEF=$(VIEWS_DIR)/tanglang_l1t.spef NUM_CORES=$(VIEW_THREADS) RUN_LOG_NAME_STEM=views_$*

$(VIEWS_DIR)/tanglang_l1t.lef: $(VIEWS_DIR)/tanglang_l1t_func_slow.lib

# Take the flow's library and LEF lists, so the checks read what the layout was built with
VIEW_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES KLAYOUT_TECH_FILE
$(VIEW_WORK)/platform.txt: flow/config.mk
	@mkdir -p $(VIEW_WORK)
	for name in $(VIEW_SETTINGS); do \
	  $(FLOW_MAKE) --no-print-directory -s print-$$name | grep "^$$name: " || exit 1; \
	done > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

view_setting = $(shell sed -n 's/^$(1): //p' $(VIEW_WORK)/platform.txt)
view_lefs    = $(call view_setting,TECH_LEF) $(call view_setting,SC_LEF) $(call view_setting,ADDITIONAL_LEFS)
view_libs    = $(shell cat $(VIEW_WORK)/liberty_$(1).txt)
view_upper   = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

# Copy each corner's libraries for the open timer
# The clock gates' falling arc loses its enable condition. OpenSTA otherwise passes no edge through a
# gate whose enable is held high by case analysis, and leaves the registers behind it untimed, as the
# group gates are in func.
$(VIEW_WORK)/liberty_%.txt: $(VIEW_WORK)/platform.txt
	@mkdir -p $(VIEW_WORK)/liberty
	for lib in $(call view_setting,$(call view_upper,$*)_LIB_FILES); do \
	  case $$lib in \
	    *_SEQ_*) sed -e '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";/d}' $$lib \
	               > $(VIEW_WORK)/liberty/$$(basename $$lib); echo $(VIEW_WORK)/liberty/$$(basename $$lib) ;; \
	    *) echo $$lib ;; \
	  esac; \
	done > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Write the hand-off constraints of each mode and corner with every value resolved
# The mode's constraints are sourced on the routed layout with one corner loaded, as sign-off sources
# them, and the timer writes what it holds, each port delay with the reference register chosen at
# that corner, in plain SDC. The same session keeps the block's worst slacks for the read-back check.
.PRECIOUS: $(VIEW_WORK)/own_%.tsv
$(VIEWS_DIR)/%.sdc $(VIEW_WORK)/own_%.tsv: constraints/$$(word 1,$$(subst _, ,$$*)).sdc scripts/view_write_sdc.tcl \
                                           $(VIEWS_DIR)/tanglang_l1t.spef $(VIEW_WORK)/liberty_$$(word 2,$$(subst _, ,$$*)).txt
	@mkdir -p $(VIEWS_DIR)
	VIEW_LEFS="$(view_lefs)" VIEW_LIBS="$(call view_libs,$(view_corner))" VIEW_DEF=$(ECO_RESULTS)/6_final.def \
	VIEW_SPEF=$(VIEWS_DIR)/tanglang_l1t.spef VIEW_SDC=$< VIEW_ROOT=$(CURDIR) VIEW_MODE=$(view_mode) \
	VIEW_CORNER=$(view_corner) VIEW_OUT=$(VIEWS_DIR)/$*.sdc VIEW_SLACKS=$(VIEW_WORK)/own_$*.tsv \
	openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/view_write_sdc.tcl \
	  > $(VIEW_WORK)/write_$*.log 2>&1 || { tail -5 $(VIEW_WORK)/write_$*.log; exit 1; }
	@grep '^write sdc' $(VIEW_WORK)/write_$*.log

# Write the manifest beside the views
$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) scripts/view_manifest.py
	$(VIEW_PYTHON) scripts/view_manifest.py $(VIEWS_DIR) --run $(VIEW_RUN) --layout $(ECO_RESULTS) --out $@

# Read each view back as the chip team will, each in a session of its own
# The checks are prerequisites rather than calls of make, so that an -o on the final layout holds for
# them too. Run with -k to see every check.
.PHONY: view-checks view-check-lef view-check-gds view-check-chains view-check-sdc view-check-models
view-checks: view-check-lef view-check-gds view-check-chains view-check-sdc view-check-models
	@echo "view checks: PASS"

view-check-lef: $(VIEWS_DIR)/tanglang_l1t.lef $(VIEW_WORK)/platform.txt
	VIEW_LEFS="$(view_lefs)" VIEW_DEF=$(ECO_RESULTS)/6_final.def VIEW_ABSTRACT=$(VIEWS_DIR)/tanglang_l1t.lef \
	openroad -no_init -no_splash -exit scripts/view_check_lef.tcl > $(VIEW_WORK)/check_lef.log 2>&1; \
	status=$$?; grep '^lef check' $(VIEW_WORK)/check_lef.log || tail -5 $(VIEW_WORK)/check_lef.log; exit $$status

view-check-gds: $(VIEWS_DIR)/tanglang_l1t.gds $(VIEW_WORK)/platform.txt
	$(VIEW_PYTHON) scripts/view_check_gds.py $(VIEWS_DIR)/tanglang_l1t.gds --def $(ECO_RESULTS)/6_final.def \
	  --layers $(call view_setting,KLAYOUT_TECH_FILE) --top tanglang_l1t

# Check the hand-off chain file against the chains of the hand-off netlist
view-check-chains: $(VIEWS_DIR)/tanglang_l1t.v $(VIEWS_DIR)/scan_chains.txt $(VIEW_WORK)/platform.txt
	SCAN_NETLIST=$(VIEWS_DIR)/tanglang_l1t.v SCAN_LEFS="$(view_lefs)" SCAN_CHAINS=$(VIEWS_DIR)/scan_chains.txt \
	openroad -no_init -no_splash -exit scripts/check_chains.tcl > $(VIEW_WORK)/check_chains.log 2>&1; \
	status=$$?; grep '^chain check' $(VIEW_WORK)/check_chains.log || tail -5 $(VIEW_WORK)/check_chains.log; exit $$status

# Read the hand-off constraints back without the sign-off installation, and compare worst slacks
VIEW_SDC_TOLERANCE ?= 0.5
view-check-sdc: $(foreach case,$(VIEW_CASES),$(VIEW_WORK)/sdc_$(case).log)

$(VIEW_WORK)/sdc_%.log: $(VIEW_WORK)/own_%.tsv $(VIEWS_DIR)/%.sdc $(VIEWS_DIR)/tanglang_l1t.v \
                        $(VIEWS_DIR)/tanglang_l1t.spef scripts/view_check_sdc.tcl
	VIEW_NETLIST=$(VIEWS_DIR)/tanglang_l1t.v VIEW_LIBS="$(call view_libs,$(view_corner))" \
	VIEW_SPEF=$(VIEWS_DIR)/tanglang_l1t.spef VIEW_HANDOFF_SDC=$(VIEWS_DIR)/$*.sdc VIEW_BLOCK=$< \
	VIEW_TOLERANCE=$(VIEW_SDC_TOLERANCE) sta -no_init -no_splash -threads $(VIEW_THREADS) -exit \
	  scripts/view_check_sdc.tcl > $@.part 2>&1; \
	status=$$?; grep '^sdc check' $@.part || tail -5 $@.part; [ $$status -eq 0 ] && mv $@.part $@

# Time the block as the models were written, from the mode's constraints without set_driving_cell
# The first session resolves the constraints on the layout and counts every port delay from the clock
# pin. The second times the hand-off netlist with those delays, as the check times the model.
.PRECIOUS: $(VIEW_WORK)/block_%.tsv $(VIEW_WORK)/ports_%.tsv
$(VIEW_WORK)/block_%.tsv: $(VIEW_WORK)/$$(word 1,$$(subst _, ,$$*))_model.sdc $(VIEWS_DIR)/tanglang_l1t.spef \
                          $(VIEW_WORK)/liberty_$$(word 2,$$(subst _, ,$$*)).txt scripts/view_block_timing.tcl
	VIEW_LEFS="$(view_lefs)" VIEW_LIBS="$(call view_libs,$(view_corner))" VIEW_DEF=$(ECO_RESULTS)/6_final.def \
	VIEW_SPEF=$(VIEWS_DIR)/tanglang_l1t.spef VIEW_SDC=$< VIEW_ROOT=$(CURDIR) VIEW_OUT=$@.part \
	VIEW_RESOLVED=$(VIEW_WORK)/block_$*.sdc VIEW_PINS_SDC=$(VIEW_WORK)/block_$*.pins.sdc \
	openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/view_block_timing.tcl \
	  > $(VIEW_WORK)/block_$*.log 2>&1 || { tail -5 $(VIEW_WORK)/block_$*.log; exit 1; }
	@grep '^block timing' $(VIEW_WORK)/block_$*.log | grep -v ' reference '
	mv $@.part $@

$(VIEW_WORK)/ports_%.tsv: $(VIEW_WORK)/block_%.tsv $(VIEWS_DIR)/tanglang_l1t.v scripts/view_block_ports.tcl
	VIEW_NETLIST=$(VIEWS_DIR)/tanglang_l1t.v VIEW_LIBS="$(call view_libs,$(view_corner))" \
	VIEW_SPEF=$(VIEWS_DIR)/tanglang_l1t.spef VIEW_PINS_SDC=$(VIEW_WORK)/block_$*.pins.sdc VIEW_OUT=$@.part \
	sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/view_block_ports.tcl \
	  > $(VIEW_WORK)/ports_$*.log 2>&1 || { tail -5 $(VIEW_WORK)/ports_$*.log; exit 1; }
	@grep '^block ports' $(VIEW_WORK)/ports_$*.log | grep -v ' dropped '
	mv $@.part $@

# Compare each timing model's port slacks with the block's at the same delays
# The models read up to 0.6 ps better and 23 ps worse than the block on run Z7, the worse side on a
# few inputs only (runs/views.rst).
VIEW_MODEL_OPTIMISM   ?= 1
VIEW_MODEL_PESSIMISM  ?= 25
view-check-models: $(foreach case,$(VIEW_CASES),$(VIEW_WORK)/model_$(case).log)

$(VIEW_WORK)/model_%.log: $(VIEWS_DIR)/tanglang_l1t_%.lib $(VIEW_WORK)/ports_%.tsv scripts/view_check_model.tcl
	VIEW_MODEL=$< VIEW_LIBS="$(call view_libs,$(view_corner))" VIEW_NETLIST=$(VIEWS_DIR)/tanglang_l1t.v \
	VIEW_BLOCK_SDC=$(VIEW_WORK)/block_$*.sdc VIEW_BLOCK=$(VIEW_WORK)/block_$*.tsv VIEW_PORTS=$(VIEW_WORK)/ports_$*.tsv \
	VIEW_WRAPPER=$(VIEW_WORK)/wrapper_$*.v VIEW_OPTIMISM=$(VIEW_MODEL_OPTIMISM) VIEW_PESSIMISM=$(VIEW_MODEL_PESSIMISM) \
	sta -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/view_check_model.tcl > $@.part 2>&1; \
	status=$$?; grep '^model check' $@.part || tail -5 $@.part; [ $$status -eq 0 ] && mv $@.part $@
