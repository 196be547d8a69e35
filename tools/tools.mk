# COMMANDS
SYNTH_CMD   = gatesyn
PNR_CMD     = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
# options of the router's own, which the layout scripts source
export FLOW_TOOL_OPTIONS := tools/router_options.tcl
SIM_CMD     = poppy sim --threads $(SIM_THREADS)
EQUIV_CMD   = tools/equiv.sh

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

# Slow-corner Liberty, unpacked at run time. Standard cells come first, so that their units (ps, fF)
# hold, and the typical-only macro views come last.
SYNTH_LIB_DIR  = build/synth/lib
SS_CELL_LIBS   = $(foreach vt,RVT LVT SLVT,\
                   $(foreach group,SIMPLE INVBUF AO OA,\
                     $(notdir $(basename $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))))
SS_SEQ_LIBS    = $(foreach vt,RVT LVT SLVT,asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS     = fakeram7_256x256.lib fakeregfile_128x64.lib
SS_LIB_FILES   = $(addprefix $(SYNTH_LIB_DIR)/,$(SS_CELL_LIBS) $(SS_SEQ_LIBS) $(MACRO_LIBS))

.PHONY: libs
libs: $(SS_LIB_FILES)

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# DESIGN
TOP        ?= aosta_pbuf
RTL_FILES  ?= rtl/pbuf_pkg.sv $(filter-out rtl/pbuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC   ?= constraints/func.sdc
SHIFT_SDC  ?= constraints/shift.sdc
RESEQ_DEPTH ?=

# SYNTHESIS
SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SS_LIB_FILES))
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) \
	  RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) RESEQ_DEPTH=$(RESEQ_DEPTH) \
	  $(SYNTH_CMD) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_count.txt

# $(call run_synthesis,RTL_FILES,OUT_DIR) synthesizes other sources, such as a patched copy, with
# the same script and libraries.
define run_synthesis
	@mkdir -p $(2)
	rm -rf $(2)/$(TOP).v $(2)/stages
	SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(2) \
	  RTL_FILES="$(1)" FUNC_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) RESEQ_DEPTH=$(RESEQ_DEPTH) \
	  $(SYNTH_CMD) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@cat $(2)/cell_count.txt
endef

# EQUIVALENCE
# The synthesized netlist by default; the layout names its last netlist in EQUIV_NETLIST.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SS_LIB_FILES)
	SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) RTL_FILES="$(RTL_FILES)" TOP=$(TOP) RESEQ_DEPTH=$(RESEQ_DEPTH) \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_HINTS=$(SYNTH_DIR)/stages \
	  $(EQUIV_CMD) $(EQUIV_NETLIST)
