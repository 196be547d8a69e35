# LAYOUT FLOW
# Included by the top Makefile after tools/tools.mk, which sets PNR_CMD: the router's
# command that runs one Tcl script and exits non-zero on an error. The top Makefile also
# gives stamp, which names the content stamps of files.

FLOW_BUILD ?= build/flow
NETLIST    ?= build/synth/aosta_pbuf.v
FLOW_SDC   ?= constraints/func.sdc
SHIFT_SDC  ?= constraints/shift.sdc
# The stage scripts take their thread count from here; runs repeat exactly at a fixed count.
FLOW_THREADS ?= $(PNR_THREADS)
export FLOW_BUILD NETLIST FLOW_SDC SHIFT_SDC FLOW_THREADS

FLOW_SETTINGS := flow/config.tcl flow/setup.tcl $(FLOW_TOOL_OPTIONS)
FLOW_PLACED   := $(FLOW_BUILD)/place.def $(FLOW_BUILD)/scan_swap.def $(FLOW_BUILD)/reports/place_timing.rpt

.PHONY: place-constraints place-constraints-selftest floorplan place place-check place-check-selftest place-picture cts route final clock-report eco path-classes path-classes-eco clean-flow

floorplan: $(FLOW_BUILD)/scan_swap.def
place: $(FLOW_PLACED)

# STAGES
# Every stage reads the settings and the functional SDC, its own script and the database of the
# stage before it. The final, recovery and close stages also read the shift-mode SDC.
FLOW_STAGES := floorplan pins pdn scan_swap place_global spares scan_stitch place cts route final recover close eco_route eco
$(FLOW_STAGES:%=$(FLOW_BUILD)/%.odb): $(call stamp,$(FLOW_SETTINGS) $(FLOW_SDC))

# The databases' stamps are named here, so that make never takes them for intermediate files,
# which it would remake behind a pattern rule every time.
$(call stamp,$(FLOW_STAGES:%=$(FLOW_BUILD)/%.odb)):

$(FLOW_BUILD)/floorplan.odb:    $(call stamp,flow/floorplan.tcl $(NETLIST))
$(FLOW_BUILD)/pins.odb:         $(call stamp,flow/pins.tcl $(FLOW_BUILD)/floorplan.odb)
$(FLOW_BUILD)/pdn.odb:          $(call stamp,flow/pdn.tcl $(FLOW_BUILD)/pins.odb)
$(FLOW_BUILD)/scan_swap.odb:    $(call stamp,flow/scan_swap.tcl $(FLOW_BUILD)/pdn.odb)
$(FLOW_BUILD)/place_global.odb: $(call stamp,flow/place_global.tcl $(FLOW_BUILD)/scan_swap.odb)
$(FLOW_BUILD)/spares.odb:       $(call stamp,flow/spares.tcl $(FLOW_BUILD)/place_global.odb)
$(FLOW_BUILD)/scan_stitch.odb:  $(call stamp,flow/scan_stitch.tcl $(FLOW_BUILD)/spares.odb)
$(FLOW_BUILD)/place.odb:        $(call stamp,flow/place.tcl $(FLOW_BUILD)/scan_stitch.odb)
$(FLOW_BUILD)/cts.odb:          $(call stamp,flow/cts.tcl flow/scan_order.tcl flow/ingress_clock_tree.tcl $(FLOW_BUILD)/place.odb)
$(FLOW_BUILD)/route.odb:        $(call stamp,flow/route.tcl $(FLOW_BUILD)/cts.odb)
$(FLOW_BUILD)/final.odb:        $(call stamp,flow/final.tcl $(SHIFT_SDC) $(FLOW_BUILD)/route.odb)
$(FLOW_BUILD)/recover.odb:      $(call stamp,flow/recover.tcl $(SHIFT_SDC) $(FLOW_BUILD)/final.odb)
$(FLOW_BUILD)/close.odb:        $(call stamp,flow/close.tcl $(SHIFT_SDC) $(FLOW_BUILD)/recover.odb)
$(FLOW_BUILD)/eco_route.odb:    $(call stamp,flow/eco_route.tcl $(SHIFT_SDC) $(FLOW_BUILD)/close.odb $(KIT_STAMP))
$(FLOW_BUILD)/eco.odb:          $(call stamp,flow/eco.tcl $(SHIFT_SDC) $(FLOW_BUILD)/eco_route.odb $(KIT_STAMP))

$(FLOW_BUILD)/%.odb:
	$(if $(PNR_CMD),,$(error PNR_CMD is not set: include tools/tools.mk first))
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); \
	if $(PNR_CMD) flow/$*.tcl > $(FLOW_BUILD)/logs/$*.log 2>&1; then \
	  echo "layout stage $* took $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(FLOW_BUILD)/logs/$*.log; rm -f $@; exit 1; \
	fi

# NETLISTS
# The close and ECO stages write their netlists with their databases.
$(FLOW_BUILD)/close.v: $(FLOW_BUILD)/close.odb ;
$(FLOW_BUILD)/eco.v: $(FLOW_BUILD)/eco.odb ;

# DEF FOR SIGN-OFF AND CHECKS
$(FLOW_BUILD)/%.def: $(call stamp,$(FLOW_BUILD)/%.odb flow/write_def.tcl $(FLOW_SETTINGS))
	DEF_STAGE=$* $(PNR_CMD) flow/write_def.tcl > $(FLOW_BUILD)/logs/$*_def.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_def.log; exit 1; }

$(FLOW_BUILD)/reports/%_timing.rpt: $(call stamp,$(FLOW_BUILD)/%.odb flow/report.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
	REPORT_STAGE=$* $(PNR_CMD) flow/report.tcl > $(FLOW_BUILD)/logs/$*_report.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_report.log; exit 1; }
	@head -n 4 $@

# CHECKS AND PICTURE
place-check: $(FLOW_BUILD)/place.def $(FLOW_BUILD)/scan_swap.def
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/place.def

# The check must reject a placed design whose ingress pin was moved to the east edge.
place-check-selftest: $(FLOW_BUILD)/place.def $(FLOW_BUILD)/scan_swap.def
	python3 tests/cases/floorplan_moved_pin.py $(FLOW_BUILD)/place.def $(FLOW_BUILD)/moved_pin.def
	@if python3 scripts/check_floorplan.py $(FLOW_BUILD)/moved_pin.def \
	    > $(FLOW_BUILD)/reports/moved_pin_check.txt; then \
	  echo "floorplan check passed a moved pin"; exit 1; \
	else \
	  grep FAIL $(FLOW_BUILD)/reports/moved_pin_check.txt; echo "floorplan check rejects a moved pin"; \
	fi

place-picture: $(FLOW_BUILD)/place.def
	scripts/layout_picture.sh $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.png

cts: $(FLOW_BUILD)/cts.def $(FLOW_BUILD)/reports/cts_timing.rpt
route: $(FLOW_BUILD)/route.def $(FLOW_BUILD)/reports/route_timing.rpt
# The close stage ends the flow: its database is the one signed off.
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/reports/final_timing.rpt \
       $(FLOW_BUILD)/close.def $(FLOW_BUILD)/close.gds $(FLOW_BUILD)/reports/close_timing.rpt \
       $(FLOW_BUILD)/reports/close_shift_timing.rpt clock-report

# GDS, MERGED WITH THE CELLS' LAYOUTS
$(FLOW_BUILD)/close.gds: $(call stamp,$(FLOW_BUILD)/close.def scripts/merge_gds.sh)
	scripts/merge_gds.sh $(FLOW_BUILD)/close.def $@

$(FLOW_BUILD)/eco.gds: $(call stamp,$(FLOW_BUILD)/eco.def scripts/merge_gds.sh)
	scripts/merge_gds.sh $(FLOW_BUILD)/eco.def $@

# SHIFT-MODE TIMING OF THE SIGNED-OFF LAYOUT
$(FLOW_BUILD)/reports/%_shift_timing.rpt: \
    $(call stamp,$(FLOW_BUILD)/%.odb flow/report.tcl $(FLOW_SETTINGS) $(SHIFT_SDC))
	REPORT_STAGE=$* REPORT_NAME=$*_shift_timing FLOW_SDC=$(SHIFT_SDC) $(PNR_CMD) flow/report.tcl \
	  > $(FLOW_BUILD)/logs/$*_shift_report.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$*_shift_report.log; exit 1; }
	@head -n 4 $@

# PATH CLASSES AND HOLD BUFFERS
# The worst slack of each path class at SS and FF, and the hold buffers by the path they pad.
# The frozen layout is also timed under the updated kit, as the ECO's starting point.
$(FLOW_BUILD)/reports/%_path_classes.rpt: $(call stamp,$(FLOW_BUILD)/%.odb flow/path_classes.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
	REPORT_STAGE=$* $(PNR_CMD) flow/path_classes.tcl > $(FLOW_BUILD)/logs/$*_path_classes.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_path_classes.log; exit 1; }
	@cat $@

$(FLOW_BUILD)/reports/close_updated_kit_path_classes.rpt: \
    $(call stamp,$(FLOW_BUILD)/close.odb flow/path_classes.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(KIT_STAMP))
	REPORT_STAGE=close REPORT_KIT=updated $(PNR_CMD) flow/path_classes.tcl \
	  > $(FLOW_BUILD)/logs/close_updated_kit_path_classes.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/close_updated_kit_path_classes.log; exit 1; }
	@cat $@

$(FLOW_BUILD)/reports/%_hold_buffers.rpt: $(call stamp,$(FLOW_BUILD)/%.odb flow/hold_buffers.tcl $(FLOW_SETTINGS))
	REPORT_STAGE=$* $(PNR_CMD) flow/hold_buffers.tcl > $(FLOW_BUILD)/logs/$*_hold_buffers.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_hold_buffers.log; exit 1; }
	@cat $@

# Scan chain links in shift mode at FF: within a clock leaf, between leaves, at the ports, and padded.
$(FLOW_BUILD)/reports/%_scan_links.rpt: $(call stamp,$(FLOW_BUILD)/%.odb flow/scan_links.tcl $(FLOW_SETTINGS) $(SHIFT_SDC))
	REPORT_STAGE=$* $(PNR_CMD) flow/scan_links.tcl > $(FLOW_BUILD)/logs/$*_scan_links.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_scan_links.log; exit 1; }
	@head -n 20 $@

# MACRO CLOCK LEAD, ONE CORNER A SESSION
# The fast report scales its aim by the slow report's mean latency, so it follows it. The slow
# report is kept, although only the fast one is named as a target.
.NOTINTERMEDIATE: $(FLOW_BUILD)/reports/%_macro_lead_slow.rpt
.PHONY: macro-lead macro-lead-eco macro-lead-selftest
$(FLOW_BUILD)/reports/%_macro_lead_slow.rpt: $(call stamp,$(FLOW_BUILD)/%.odb flow/macro_lead.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
	REPORT_STAGE=$* REPORT_CORNER=slow $(PNR_CMD) flow/macro_lead.tcl > $(FLOW_BUILD)/logs/$*_macro_lead_slow.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_macro_lead_slow.log; exit 1; }
	@cat $@
$(FLOW_BUILD)/reports/%_macro_lead_fast.rpt: $(FLOW_BUILD)/reports/%_macro_lead_slow.rpt
	REPORT_STAGE=$* REPORT_CORNER=fast $(PNR_CMD) flow/macro_lead.tcl > $(FLOW_BUILD)/logs/$*_macro_lead_fast.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_macro_lead_fast.log; exit 1; }
	@cat $@
macro-lead: $(FLOW_BUILD)/reports/close_macro_lead_fast.rpt
macro-lead-eco: $(FLOW_BUILD)/reports/eco_macro_lead_fast.rpt

# The report must reject a database without macros and one whose first slice lost its clock.
macro-lead-selftest: $(FLOW_BUILD)/close.odb
	@for kind in no_macro loose_clock; do \
	  folder=$(FLOW_BUILD)/lead_selftest_$$kind; rm -rf $$folder; mkdir -p $$folder/reports; \
	  BROKEN_KIND=$$kind BROKEN_SOURCE=$(FLOW_BUILD)/close.odb BROKEN_TARGET=$$folder/close.odb \
	    $(PNR_CMD) tests/cases/macro_lead_broken.tcl > $$folder/broken.log 2>&1 || { tail -n 20 $$folder/broken.log; exit 1; }; \
	  if FLOW_BUILD=$$folder REPORT_STAGE=close REPORT_CORNER=slow $(PNR_CMD) flow/macro_lead.tcl > $$folder/lead.log 2>&1; then \
	    echo "macro lead report passed a database with $$kind"; exit 1; \
	  fi; \
	  grep -m1 -i error $$folder/lead.log; echo "macro lead report rejects a database with $$kind"; \
	done

# SPARE CELLS
# Counts, area, distances from each unit's registers, power at TT, pin access and tie wiring of the
# spares, with their names, masters and places against the list written at insertion (close) or
# against the close stage (both ECO stages).
.PHONY: spare-report spare-report-eco spare-report-selftest
SPARE_BANNED := $(ECO_PLATFORM)/banned_cells.txt
$(FLOW_BUILD)/reports/%_spare_cells.txt: $(call stamp,$(FLOW_BUILD)/%.odb flow/spare_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
	REPORT_STAGE=$* $(PNR_CMD) flow/spare_report.tcl > $(FLOW_BUILD)/logs/$*_spare_report.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_spare_report.log; exit 1; }

# $(call spare_check,STAGE,REFERENCE)
spare_check = python3 scripts/spare_check.py $(FLOW_BUILD)/reports/$(1)_spare_cells.txt $(FLOW_BUILD)/spares_$(1).txt \
  --reference $(2) --banned $(SPARE_BANNED) --routed > $(FLOW_BUILD)/reports/$(1)_spares.rpt; status=$$?; \
  cat $(FLOW_BUILD)/reports/$(1)_spares.rpt; exit $$status

spare-report: $(FLOW_BUILD)/reports/close_spare_cells.txt $(SPARE_BANNED)
	@$(call spare_check,close,$(FLOW_BUILD)/spares_insert.txt)

spare-report-eco: $(FLOW_BUILD)/reports/eco_route_spare_cells.txt $(FLOW_BUILD)/reports/eco_spare_cells.txt \
    $(FLOW_BUILD)/reports/close_spare_cells.txt $(SPARE_BANNED)
	@($(call spare_check,eco_route,$(FLOW_BUILD)/spares_close.txt))
	@$(call spare_check,eco,$(FLOW_BUILD)/spares_close.txt)

# The check must reject a close list in which one spare changed its master and another moved.
spare-report-selftest: $(FLOW_BUILD)/reports/close_spare_cells.txt $(SPARE_BANNED)
	awk 'NR == 1 {$$2 = "NAND2x2_ASAP7_75t_R"} NR == 2 {$$4 = sprintf("%.3f", $$4 + 0.27)} {print}' \
	  $(FLOW_BUILD)/spares_close.txt > $(FLOW_BUILD)/spares_broken.txt
	@if python3 scripts/spare_check.py $(FLOW_BUILD)/reports/close_spare_cells.txt $(FLOW_BUILD)/spares_broken.txt \
	    --reference $(FLOW_BUILD)/spares_close.txt > $(FLOW_BUILD)/reports/spares_selftest.rpt; then \
	  echo "spare check passed a changed master and a moved spare"; exit 1; \
	fi
	@grep -E '^FAIL .*(was .* is NAND2x2|moved from)' $(FLOW_BUILD)/reports/spares_selftest.rpt
	@echo "spare check rejects a changed master and a moved spare"

# INGRESS INPUT CLOCKS, ONE CORNER A SESSION
# The fast session writes the report from both corners' data, so it follows the slow one.
.PHONY: ingress-clock
.NOTINTERMEDIATE: $(FLOW_BUILD)/reports/%_ingress_clock_slow.txt
$(FLOW_BUILD)/reports/%_ingress_clock_slow.txt: $(call stamp,$(FLOW_BUILD)/%.odb flow/ingress_clock.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
	REPORT_STAGE=$* REPORT_CORNER=slow $(PNR_CMD) flow/ingress_clock.tcl > $(FLOW_BUILD)/logs/$*_ingress_clock_slow.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_ingress_clock_slow.log; exit 1; }
$(FLOW_BUILD)/reports/%_ingress_clock.rpt: $(FLOW_BUILD)/reports/%_ingress_clock_slow.txt
	REPORT_STAGE=$* REPORT_CORNER=fast $(PNR_CMD) flow/ingress_clock.tcl > $(FLOW_BUILD)/logs/$*_ingress_clock_fast.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_ingress_clock_fast.log; exit 1; }
	@head -n 30 $@
ingress-clock: $(FLOW_BUILD)/reports/close_ingress_clock.rpt

# CLOCK TREE, ONE CORNER A SESSION
# A corner that fails loses its report, so that the three are made again.
CLOCK_STAGE   ?= close
CLOCK_REPORTS := $(foreach corner,slow typical fast,$(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE)_$(corner).rpt)
clock-report: $(CLOCK_REPORTS)

$(CLOCK_REPORTS) &: \
    $(call stamp,$(FLOW_BUILD)/$(CLOCK_STAGE).odb scripts/clock_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC))
	@for corner in slow typical fast; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(PNR_CMD) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/logs/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/logs/clock_$(CLOCK_STAGE)_$$corner.log; \
	      rm -f $(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt; exit 1; }; \
	  cat $(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done
# The ECO under the updated kit, on the signed-off frozen layout.
eco: $(FLOW_BUILD)/eco.def $(FLOW_BUILD)/eco.gds $(FLOW_BUILD)/reports/eco_route_timing.rpt \
     $(FLOW_BUILD)/reports/eco_timing.rpt $(FLOW_BUILD)/reports/eco_shift_timing.rpt
	@cat $(FLOW_BUILD)/reports/eco_route.rpt $(FLOW_BUILD)/reports/eco.rpt

# FLOW AGAINST SIGN-OFF
# The close and ECO stages write their endpoint slacks on the extracted wires; these compare them
# with the last sign-off run of the same database, by port class, and the reroutes' shifts.
SIGNOFF_TIMING     ?= build/signoff/aosta_pbuf/timing
ECO_SIGNOFF_TIMING ?= build/signoff/aosta_pbuf_eco/timing
.PHONY: flow-vs-signoff flow-vs-signoff-eco reroute-shift
flow-vs-signoff: $(FLOW_BUILD)/close.odb
	python3 scripts/flow_vs_signoff.py $(FLOW_BUILD)/reports/close_rerouted_slacks.txt $(SIGNOFF_TIMING)
flow-vs-signoff-eco: $(FLOW_BUILD)/eco.odb
	python3 scripts/flow_vs_signoff.py $(FLOW_BUILD)/reports/eco_rerouted_slacks.txt $(ECO_SIGNOFF_TIMING)
reroute-shift: $(FLOW_BUILD)/close.odb
	python3 scripts/slack_shift.py $(FLOW_BUILD)/reports/route_repaired_slacks.txt $(FLOW_BUILD)/reports/final_start_slacks.txt --window 20
	python3 scripts/slack_shift.py $(FLOW_BUILD)/reports/final_repaired_slacks.txt $(FLOW_BUILD)/reports/final_rerouted_slacks.txt --window 30
	python3 scripts/slack_shift.py $(FLOW_BUILD)/reports/close_repaired_slacks.txt $(FLOW_BUILD)/reports/close_rerouted_slacks.txt --window 30

# The port budgets read the router's own way and as the stages read them (flow/port_budgets.tcl),
# the second against the last sign-off run.
.PHONY: port-budgets
port-budgets: $(FLOW_BUILD)/reports/close_port_budgets_slacks.txt
	python3 scripts/flow_vs_signoff.py $< $(SIGNOFF_TIMING)

$(FLOW_BUILD)/reports/%_port_budgets_slacks.txt: \
    $(call stamp,$(FLOW_BUILD)/%.odb flow/port_budgets.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(SHIFT_SDC))
	REPORT_STAGE=$* $(PNR_CMD) flow/port_budgets.tcl > $(FLOW_BUILD)/logs/$*_port_budgets.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_port_budgets.log; exit 1; }
	@grep -E "^(router|reference|sign-off)" $(FLOW_BUILD)/logs/$*_port_budgets.log

$(FLOW_BUILD)/reports/%_endpoint_slacks.txt: \
    $(call stamp,$(FLOW_BUILD)/%.odb flow/endpoint_slacks.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(SHIFT_SDC))
	REPORT_STAGE=$* $(PNR_CMD) flow/endpoint_slacks.tcl > $(FLOW_BUILD)/logs/$*_endpoint_slacks.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$*_endpoint_slacks.log; exit 1; }

path-classes: $(FLOW_BUILD)/reports/close_path_classes.rpt $(FLOW_BUILD)/reports/close_hold_buffers.rpt \
              $(FLOW_BUILD)/reports/close_scan_links.rpt $(FLOW_BUILD)/reports/close_macro_lead_fast.rpt
path-classes-eco: $(FLOW_BUILD)/reports/close_updated_kit_path_classes.rpt $(FLOW_BUILD)/reports/eco_path_classes.rpt \
                  $(FLOW_BUILD)/reports/eco_hold_buffers.rpt $(FLOW_BUILD)/reports/eco_scan_links.rpt \
                  $(FLOW_BUILD)/reports/eco_macro_lead_fast.rpt

clean-flow:
	rm -rf $(FLOW_BUILD) $(STAMP_DIR)/$(FLOW_BUILD)

# CONSTRAINTS, MACROS AND SUPPLIES OF THE PLACED DESIGN
# The SDC is read again here, so a name that matches nothing shows as a warning in this log.
place-constraints: $(FLOW_BUILD)/place.odb flow/check.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR_CMD) flow/check.tcl > $(FLOW_BUILD)/logs/check.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/check.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+.*not found' $(FLOW_BUILD)/logs/check.log; then \
	  echo "FAIL a constraint matches nothing"; exit 1; fi
	@tail -n 2 $(FLOW_BUILD)/logs/check.log

# The check must reject an SDC with a name that matches nothing.
place-constraints-selftest: $(FLOW_BUILD)/place.odb flow/check.tcl
	@FLOW_SDC=tests/cases/unmatched_port.sdc $(PNR_CMD) flow/check.tcl > $(FLOW_BUILD)/logs/check_selftest.log 2>&1; \
	if grep -E 'WARNING STA-[0-9]+.*not found' $(FLOW_BUILD)/logs/check_selftest.log; then \
	  echo "constraint check rejects an unmatched name"; \
	else \
	  echo "constraint check passed an SDC with an unmatched name"; exit 1; \
	fi
