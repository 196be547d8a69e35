# OWN CHECKS OF THE NETLIST AND RTL
# Included by the top Makefile after tools/tools.mk, which gives SIM_CMD, SS_LIB_FILES and RTL_FILES.

include tools/sim.mk

CHECKS_BUILD  ?= build/checks
NETLIST_FINAL ?= build/flow/place.v
SCAN_CHAINS   ?= build/flow/scan_chains.txt
SLVT_DESIGN   ?= $(NETLIST_FINAL)
SLVT_LIMIT    ?= 32
CHECK_TIMEOUT ?= 600

CELL_MODELS  := $(CHECKS_BUILD)/cells.v
CELL_LIBS     = $(filter $(SYNTH_LIB_DIR)/asap7sc7p5t_%,$(SS_LIB_FILES))
MACRO_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv
RTL_MODELS   := $(wildcard tb/models/*.sv)

.PHONY: checks checks-selftest scan-shift scan-shift-selftest four-state-reset four-state-reset-selftest \
        slvt-share slvt-share-selftest

checks: scan-shift four-state-reset slvt-share
checks-selftest: scan-shift-selftest four-state-reset-selftest slvt-share-selftest

# CELL MODELS
$(CELL_MODELS): $(call stamp,scripts/liberty_models.py $(CELL_LIBS))
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py $(CELL_LIBS) -o $@ > $(@D)/cells.log || { cat $(@D)/cells.log; rm -f $@; exit 1; }
	@head -n 1 $(@D)/cells.log

# SCAN SHIFT
# $(call scan_shift_run,NETLIST,FOLDER) fails unless the chain tables were written without a fault
# and the simulation ends with its pass line.
scan_shift_run = mkdir -p $(2); \
  python3 scripts/scan_bench.py $(1) $(SCAN_CHAINS) --cells $(CELL_MODELS) -o $(2)/scan_chains.svh > $(2)/tables.log; \
  tables=$$?; cat $(2)/tables.log; \
  printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/scan_shift/scan_shift_tb.sv > $(2)/files.f; \
  timeout $(CHECK_TIMEOUT) $(call SIM_CHECK,scan_shift_tb,$(2)/files.f,$(2),$(2)/sim.log); simulation=$$?; \
  grep -E '^(chain [0-9]|MISS|SCAN SHIFT)' $(2)/sim.log | head -n 40; \
  [ $$tables -eq 0 ] && [ $$simulation -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(2)/sim.log && \
    ! grep -q '^SCAN SHIFT FAIL' $(2)/sim.log

scan-shift: $(CELL_MODELS) $(NETLIST_FINAL) $(SCAN_CHAINS)
	@start=$$(date +%s); \
	if $(call scan_shift_run,$(NETLIST_FINAL),$(CHECKS_BUILD)/scan_shift); then \
	  echo "scan shift of $(NETLIST_FINAL) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "FAIL scan shift of $(NETLIST_FINAL), see $(CHECKS_BUILD)/scan_shift/sim.log"; exit 1; \
	fi

# The check must reject two flops of chain 3 that trade places and an open SI pin in chain 5, and
# must name the flops concerned. It first runs on the netlist as it is, which must pass.
scan-shift-selftest: scan-shift
	python3 tests/scan_shift/bad_netlist.py swap $(NETLIST_FINAL) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_swap.v
	@if $(call scan_shift_run,$(CHECKS_BUILD)/scan_swap.v,$(CHECKS_BUILD)/scan_swap); then \
	  echo "scan shift passed two swapped flops"; exit 1; fi
	@grep -qE '^MISS chain 3 position (100|1000) ' $(CHECKS_BUILD)/scan_swap/sim.log || \
	  { echo "scan shift failed without naming the swapped flops"; exit 1; }
	python3 tests/scan_shift/bad_netlist.py cut $(NETLIST_FINAL) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_cut.v
	@if $(call scan_shift_run,$(CHECKS_BUILD)/scan_cut.v,$(CHECKS_BUILD)/scan_cut); then \
	  echo "scan shift passed an open link"; exit 1; fi
	@grep -qE '^MISS chain 5 position 500 ' $(CHECKS_BUILD)/scan_cut/sim.log || \
	  { echo "scan shift failed without naming the open link"; exit 1; }
	@echo "scan shift rejects a swapped pair and an open link"

# FOUR-STATE RESET
# $(call reset_x_run,FOLDER,FILES)
reset_x_run = mkdir -p $(1); printf '%s\n' $(2) > $(1)/files.f; \
  timeout $(CHECK_TIMEOUT) $(call SIM_CHECK,reset_x_tb,$(1)/files.f,,$(1)/sim.log); simulation=$$?; \
  grep -E '^(clk samples|MISS|RESET X)' $(1)/sim.log; \
  [ $$simulation -eq 0 ] && grep -q '^RESET X PASS' $(1)/sim.log && ! grep -q '^RESET X FAIL' $(1)/sim.log

RESET_X_BENCH := tb/pbuf_apb_master.sv tests/reset_x/reset_x_tb.sv

four-state-reset: $(CELL_MODELS) $(NETLIST_FINAL)
	@start=$$(date +%s); failed=0; \
	echo "RTL:"; \
	$(call reset_x_run,$(CHECKS_BUILD)/reset_x_rtl,$(RTL_FILES) $(RTL_MODELS) $(RESET_X_BENCH)) || failed=1; \
	echo "$(NETLIST_FINAL):"; \
	$(call reset_x_run,$(CHECKS_BUILD)/reset_x_netlist,$(CELL_MODELS) $(MACRO_MODELS) $(NETLIST_FINAL) $(RESET_X_BENCH)) || failed=1; \
	echo "four-state reset took $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "FAIL control outputs unknown after reset, see $(CHECKS_BUILD)/reset_x_*/sim.log"; exit 1; fi

# The check must reject an in0_ready register without its reset, in the RTL and in the netlist.
four-state-reset-selftest: $(CELL_MODELS) $(NETLIST_FINAL)
	@mkdir -p $(CHECKS_BUILD)/reset_lost
	python3 tests/reset_x/lost_reset.py rtl rtl/pbuf_ingress.sv $(CHECKS_BUILD)/reset_lost/pbuf_ingress.sv
	python3 tests/reset_x/lost_reset.py netlist $(NETLIST_FINAL) $(CHECKS_BUILD)/reset_lost/netlist.v
	@if $(call reset_x_run,$(CHECKS_BUILD)/reset_lost_rtl,$(patsubst rtl/pbuf_ingress.sv,$(CHECKS_BUILD)/reset_lost/pbuf_ingress.sv,$(RTL_FILES)) $(RTL_MODELS) $(RESET_X_BENCH)); then \
	  echo "four-state reset passed RTL without the ready reset"; exit 1; fi
	@grep -q '^MISS IN0_READY ' $(CHECKS_BUILD)/reset_lost_rtl/sim.log || { echo "in0_ready not named"; exit 1; }
	@if $(call reset_x_run,$(CHECKS_BUILD)/reset_lost_netlist,$(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_BUILD)/reset_lost/netlist.v $(RESET_X_BENCH)); then \
	  echo "four-state reset passed a netlist without the ready reset"; exit 1; fi
	@grep -q '^MISS IN0_READY ' $(CHECKS_BUILD)/reset_lost_netlist/sim.log || { echo "in0_ready not named"; exit 1; }
	@echo "four-state reset rejects a lost reset in the RTL and in the netlist"

# SLVT SHARE
slvt-share: $(SLVT_DESIGN)
	python3 scripts/slvt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT)

# The check must reject a copy in which every RVT and LVT cell is moved to SLVT.
slvt-share-selftest: $(SLVT_DESIGN)
	@mkdir -p $(CHECKS_BUILD)
	sed -E 's/_ASAP7_75t_(R|L)([ (])/_ASAP7_75t_SL\2/' $(SLVT_DESIGN) > $(CHECKS_BUILD)/all_slvt$(suffix $(SLVT_DESIGN))
	@if python3 scripts/slvt_share.py $(CHECKS_BUILD)/all_slvt$(suffix $(SLVT_DESIGN)) --limit $(SLVT_LIMIT); then \
	  echo "SLVT share passed a design of SLVT cells only"; exit 1; fi
	@echo "SLVT share rejects a design above the limit"
