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

# Hand-off views of the ECO's layout: GDS, abstract, a timing model for each mode and corner, netlist,
# SPEF and both modes' SDC
# Each timing model is written in a session of its own, with one corner's libraries loaded, from its
# mode's constraints without set_driving_cell. The corners slow, typ and fast are the sign-off's SS,
# TT and FF.
VIEWS_DIR     ?= $(FLOW_WORK)/views
VIEW_MODES     = func shift
VIEW_CORNERS   = slow typ fast
VIEW_LIBS      = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/tanglang_l1t_$(m)_$(c).lib))
VIEW_FILES     = $(addprefix $(VIEWS_DIR)/,tanglang_l1t.gds tanglang_l1t.lef tanglang_l1t.v tanglang_l1t.spef \
                 func.sdc shift.sdc) $(VIEW_LIBS)
.PHONY: views
views: $(VIEW_FILES)

$(FLOW_RESULTS)/6_final.gds:
	$(MAKE) final

$(VIEWS_DIR)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	sed -e '/^set_driving_cell/d' $< > $@

# The stem is MODE_CORNER
view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))
.SECONDEXPANSION:
$(VIEWS_DIR)/tanglang_l1t_%.lib: $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/$$(word 1,$$(subst _, ,$$*))_views.sdc \
                                 flow/views.tcl
	$(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$(view_corner) \
	  VIEW_MODE=$(view_mode) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_DIR)/$(view_mode)_views.sdc \
	  RUN_LOG_NAME_STEM=views_$*

$(VIEWS_DIR)/tanglang_l1t.lef: $(VIEWS_DIR)/tanglang_l1t_func_slow.lib

$(VIEWS_DIR)/tanglang_l1t.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/tanglang_l1t.v: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.v $@

$(VIEWS_DIR)/tanglang_l1t.spef: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.spef $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
