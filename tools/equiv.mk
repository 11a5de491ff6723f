# Equivalence proofs against the RTL

ifndef FLOW_NETLIST
include $(CURDIR)/flow/flow.mk
endif
ifndef LAYOUT_STAGE_INCLUDED
include $(CURDIR)/tools/layout_stage.mk
endif

EQUIV_EXE     ?= eqcheck
EQUIV_THREADS ?= 4
# End a proof after four minutes
# Every proof that passed took 50 to 70 s, and a spent budget is a failure like any other.
EQUIV_WALL    ?= 240
EQUIV_TOP      = tanglang_l1t
EQUIV_CLOCKS   = clk pclk

# Work below the real folder
# The checker refuses a path through a symbolic link, and build/ is one.
EQUIV_DIR := $(shell mkdir -p $(CURDIR)/build/equiv && cd $(CURDIR)/build/equiv && pwd -P)
EQUIV_STAGES_DIR     = $(EQUIV_DIR)/stages
EQUIV_STAGES_NETLIST = $(EQUIV_STAGES_DIR)/$(EQUIV_TOP).v

# Libraries of synthesis and layout, slow corner
EQUIV_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz \
                  SIMPLE_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib
EQUIV_LIBERTY   = $(foreach vt,RVT LVT SLVT,$(foreach lib,$(EQUIV_CELL_LIBS),$(EQUIV_LIB_DIR)/asap7sc7p5t_$(subst VT,$(vt),$(lib)))) \
                  $(foreach macro,$(SYNTH_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Reference from the RTL at the size that synthesis builds
EQUIV_REF = $(SYNTH_EXE) ref --top $(EQUIV_TOP) $(if $(MSHR_ENTRIES),-G MSHR_ENTRIES=$(MSHR_ENTRIES)) \
            $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib))

EQUIV_SCAN_OUTPUT = scan_out
# The layout proof reads the newest stage of the flow's results, or of EQUIV_RESULTS, such as the ECO's
EQUIV_RESULTS    ?= $(FLOW_RESULTS)
EQUIV_STAGE      ?= $(call last_stage,$(EQUIV_RESULTS))

.PHONY: equiv equiv-synth equiv-layout

# Prove one netlist at a time
equiv: equiv-synth .WAIT equiv-layout

# Run synthesis again for its stages
# The stages are hints for the search. They fit the flow's netlist only if this run writes the same
# netlist, byte for byte, so the target fails when the two differ.
$(EQUIV_STAGES_NETLIST): $(FLOW_NETLIST) tools/equiv_stages.tcl
	@echo "equiv: synthesis with stages, $(EQUIV_THREADS) threads"
	@rm -rf $(EQUIV_STAGES_DIR) && mkdir -p $(EQUIV_STAGES_DIR)
	@start=$$(date +%s); \
	SYNTH_TOP=$(EQUIV_TOP) SYNTH_OUT_DIR=$(EQUIV_STAGES_DIR) SYNTH_THREADS=$(EQUIV_THREADS) \
	SYNTH_LIB_DIR=$(EQUIV_LIB_DIR) SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(if $(MSHR_ENTRIES),MSHR_ENTRIES=$(MSHR_ENTRIES))" \
	$(SYNTH_EXE) --run-record $(EQUIV_STAGES_DIR)/run_record.json $(CURDIR)/tools/equiv_stages.tcl \
	  > $(EQUIV_STAGES_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_STAGES_DIR)/synth.log; exit 1; }; \
	echo "equiv: stages written in $$(( $$(date +%s) - start )) s"
	@cmp -s $@ $(FLOW_NETLIST) || { rm -f $@; \
	  echo "equiv: the netlist with stages differs from $(FLOW_NETLIST), so its stages are of no use"; exit 1; }

$(EQUIV_DIR)/synth/in/ref.v: $(RTL_FILES) $(SYNTH_PARAMETER_FILE)
	@echo "equiv: reference for the synthesis netlist"
	@mkdir -p $(dir $@)
	@$(EQUIV_REF) --findings $(EQUIV_DIR)/synth/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/synth/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth/ref.log; exit 1; }

$(EQUIV_DIR)/layout/in/ref.v: $(RTL_FILES) $(SYNTH_PARAMETER_FILE)
	@echo "equiv: reference for the layout netlist, without $(EQUIV_SCAN_OUTPUT)"
	@mkdir -p $(dir $@)
	@$(EQUIV_REF) --remove-port $(EQUIV_SCAN_OUTPUT) --findings $(EQUIV_DIR)/layout/findings.txt -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/layout/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/layout/ref.log; exit 1; }

# Write the job and run one proof in its folder
# Only exit 0 is a pass. No difference found, a spent budget and a refused job all end otherwise.
equiv_prove = cd $(1) && rm -f job.yaml eqcheck.out eqcheck.log report.json result.txt && \
	EQUIV_TOP=$(EQUIV_TOP) EQUIV_LIBERTY="$(EQUIV_LIBERTY)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_CONSTANTS="$(2)" EQUIV_HINTS=$(EQUIV_STAGES_DIR)/stages EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_GOLDEN=$(3) EQUIV_SETTLE=$(4) tclsh $(CURDIR)/tools/equiv_job.tcl job.yaml && \
	echo "equiv: proving $(notdir $(1)) netlist, $(EQUIV_THREADS) threads, $(EQUIV_WALL) s at most" && \
	start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict' eqcheck.out > result.txt || tail -5 eqcheck.out > result.txt; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> result.txt; \
	sed 's/^.*\] Verdict/Verdict/' result.txt; exit $$status

equiv-synth: $(EQUIV_DIR)/synth/in/ref.v $(EQUIV_STAGES_NETLIST)
	@cp $(FLOW_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	@$(call equiv_prove,$(EQUIV_DIR)/synth,)

# Write the netlist of the last layout database
# A layout built from an older synthesis netlist cannot match the RTL, so that is reported at once.
# The writer also makes two copies with clock sinks back on the RTL's group gates, the macros alone
# and then every sink.
EQUIV_LAYOUT_DB  = $(EQUIV_RESULTS)/$(EQUIV_STAGE).odb
EQUIV_CLOCK_DIR  = $(EQUIV_DIR)/layout_rtl_clocks
EQUIV_MACRO_DIR  = $(EQUIV_DIR)/layout_macro_clocks
EQUIV_SETTLE_TICKS = 2

equiv-layout: $(EQUIV_DIR)/layout/in/ref.v $(EQUIV_STAGES_NETLIST)
	@[ -n "$(EQUIV_STAGE)" ] || { echo "equiv: no layout database in $(EQUIV_RESULTS)"; exit 1; }
	@cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_NETLIST) || { \
	  echo "equiv: $(EQUIV_LAYOUT_DB) was built from another synthesis netlist than $(FLOW_NETLIST)"; exit 1; }
	@echo "equiv: layout netlist from $(EQUIV_LAYOUT_DB)"
	@mkdir -p $(EQUIV_CLOCK_DIR)/in $(EQUIV_MACRO_DIR)/in
	@EQUIV_SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb EQUIV_CLOCK_MAP=$(EQUIV_CLOCK_DIR)/clock_map.txt \
	$(PNR_EXE) -threads $(EQUIV_THREADS) -no_init -exit $(CURDIR)/tools/equiv_clock_map.tcl \
	  > $(EQUIV_CLOCK_DIR)/clock_map.log 2>&1 || { tail -20 $(EQUIV_CLOCK_DIR)/clock_map.log; exit 1; }
	@EQUIV_DB=$(EQUIV_LAYOUT_DB) EQUIV_NETLIST=$(EQUIV_DIR)/layout/in/$(EQUIV_TOP).v \
	EQUIV_NETLIST_COPY=$(EQUIV_DIR)/layout/in/net.v EQUIV_REMOVED_PORT=$(EQUIV_SCAN_OUTPUT) \
	EQUIV_CLOCK_MAP=$(EQUIV_CLOCK_DIR)/clock_map.txt EQUIV_RTL_CLOCKS_COPY=$(EQUIV_CLOCK_DIR)/in/net.v \
	EQUIV_MACRO_CLOCKS_COPY=$(EQUIV_MACRO_DIR)/in/net.v \
	$(PNR_EXE) -threads $(EQUIV_THREADS) -no_init -exit $(CURDIR)/tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/layout/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/layout/netlist.log; exit 1; }
	@grep '^Equivalence' $(EQUIV_DIR)/layout/netlist.log
	@( $(call equiv_prove,$(EQUIV_DIR)/layout,scan_en=0) ) || $(MAKE) --no-print-directory equiv-two-step

# Prove the layout netlist in two steps when the direct proof fails
# A macro on a group gate makes the checker keep the gate's latch as state, so a sink moved to
# another gate sees another first edge, and no single proof decides. The copy with every sink on its
# RTL gate is proved against the RTL, and the layout netlist against that copy with the gates
# settled: one round of both clocks and one clk tick are not compared. Where that fails, the copy
# with the macros alone put back tells whether only the moved macro clock pins stay open.
EQUIV_STEP_DIR = $(EQUIV_DIR)/layout_settled

.PHONY: equiv-two-step
equiv-two-step:
	@echo "equiv: the direct proof failed; proving the layout netlist in two steps"
	@cp $(EQUIV_DIR)/layout/in/ref.v $(EQUIV_DIR)/layout/in/ref.v.boxes $(EQUIV_CLOCK_DIR)/in/
	@( $(call equiv_prove,$(EQUIV_CLOCK_DIR),scan_en=0) ) || { \
	  echo "equiv: FAIL, the copy with every sink on its RTL gate fails as well, so more than the clock grouping is open"; \
	  exit 1; }
	@mkdir -p $(EQUIV_STEP_DIR)/in
	@cp $(EQUIV_CLOCK_DIR)/in/net.v $(EQUIV_STEP_DIR)/in/gold.v
	@cp $(EQUIV_DIR)/layout/in/net.v $(EQUIV_STEP_DIR)/in/net.v
	@if ( $(call equiv_prove,$(EQUIV_STEP_DIR),scan_en=0,in/gold.v,$(EQUIV_SETTLE_TICKS)) ); then \
	  echo "equiv: PASS in two steps, after one round of both clocks and one clk tick"; \
	else \
	  cp $(EQUIV_CLOCK_DIR)/in/net.v $(EQUIV_MACRO_DIR)/in/gold.v; \
	  ( $(call equiv_prove,$(EQUIV_MACRO_DIR),scan_en=0,in/gold.v,$(EQUIV_SETTLE_TICKS)) ) && \
	    echo "equiv: FAIL, every moved flop is proved, so what stays open are the macro clock pins that the layout moved" || \
	    echo "equiv: FAIL, the moved flops are not proved either, so every clock pin that the layout moved stays open"; \
	  exit 1; \
	fi
