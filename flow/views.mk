# HAND-OFF VIEWS
# Included by the top Makefile after tools/tools.mk and flow/flow.mk. The views are written from a
# finished database and never rebuild the layout: a database that is missing stops the rule.

VIEW_BUILD    ?= build/views
VIEW_STAGE    ?= close
VIEW_PLATFORM ?= $(PLATFORM_DIR)
VIEW_THREADS  ?= $(PNR_THREADS)
ECO_PLATFORM  ?= build/eco/platform
TIMER_CMD     ?= openroad -no_init -no_splash -exit

VIEW_FILES = aosta_pbuf.lef aosta_pbuf_slow.lib aosta_pbuf_fast.lib \
             aosta_pbuf_slow.spef aosta_pbuf_typical.spef aosta_pbuf_fast.spef \
             aosta_pbuf_func.sdc aosta_pbuf_shift.sdc aosta_pbuf.v aosta_pbuf.gds aosta_pbuf_spares.txt

# Parts of flow/views.tcl, one router session each: PART or PART:CORNER or PART:MODE.
VIEW_PARTS = lef spef lib:slow lib:fast sdc:func sdc:shift spares

.PHONY: views views-eco views-check views-check-selftest

# $(call view_env,STAGE,PLATFORM)
view_env = VIEW_STAGE=$(1) VIEW_PLATFORM=$(2) VIEW_DIR=$(VIEW_BUILD)/$(1) VIEW_WORK=$(VIEW_BUILD)/$(1)_work \
  VIEW_THREADS=$(VIEW_THREADS)

# $(call write_views,STAGE,PLATFORM)
# The GDS is the flow's merged one where the stage has it, and is merged here from the stage's
# DEF otherwise.
define write_views
	$(if $(PNR_CMD),,$(error PNR_CMD is not set: include tools/tools.mk first))
	@for file in $(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/$(1).v; do \
	  test -s $$file || { echo "FAIL $$file is missing: the views are written from a finished stage"; exit 1; }; \
	done
	@mkdir -p $(VIEW_BUILD)/$(1) $(VIEW_BUILD)/$(1)_work
	@for part in $(VIEW_PARTS); do \
	  name=$${part%%:*}; option=$${part#*:}; log=$(VIEW_BUILD)/$(1)_work/$${part/:/_}.log; \
	  start=$$(date +%s); \
	  if VIEW_PART=$$name VIEW_CORNER=$$option VIEW_MODE=$$option $(call view_env,$(1),$(2)) \
	      $(PNR_CMD) flow/views.tcl > $$log 2>&1; then \
	    grep -E '^(lef|spef|liberty|sdc|spares) ' $$log; \
	    echo "views $$part of $(1) took $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $$log; exit 1; \
	  fi; \
	done
	cp $(FLOW_BUILD)/$(1).v $(VIEW_BUILD)/$(1)/aosta_pbuf.v
	@if [ -s $(FLOW_BUILD)/$(1).gds ]; then \
	  test $(FLOW_BUILD)/$(1).gds -nt $(FLOW_BUILD)/$(1).odb || \
	    { echo "FAIL $(FLOW_BUILD)/$(1).gds is older than its database"; exit 1; }; \
	  cp $(FLOW_BUILD)/$(1).gds $(VIEW_BUILD)/$(1)/aosta_pbuf.gds; \
	else \
	  test -s $(FLOW_BUILD)/$(1).def || { echo "FAIL $(FLOW_BUILD)/$(1).def is missing for the GDS"; exit 1; }; \
	  PLATFORM_DIR=$(2) scripts/merge_gds.sh $(FLOW_BUILD)/$(1).def $(VIEW_BUILD)/$(1)_work/aosta_pbuf.gds && \
	    mv $(VIEW_BUILD)/$(1)_work/aosta_pbuf.gds $(VIEW_BUILD)/$(1)/aosta_pbuf.gds; \
	fi
	@cd $(VIEW_BUILD)/$(1) && ls -l $(VIEW_FILES)
endef

views:
	$(call write_views,close,$(VIEW_PLATFORM))

views-eco:
	$(call write_views,eco,$(ECO_PLATFORM))

# READ-BACK
# The block's LEF and Liberty are read as a chip would read a macro, and its netlist, SPEF and
# SDC as a timer would. VIEW_STAGE=eco with VIEW_PLATFORM=$(ECO_PLATFORM) checks the ECO's views.
VIEW_DIR  = $(VIEW_BUILD)/$(VIEW_STAGE)
VIEW_WORK = $(VIEW_BUILD)/$(VIEW_STAGE)_work

views-check:
	@cd $(VIEW_DIR) && for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "FAIL $(VIEW_DIR)/$$file is missing"; exit 1; }; done
	@mkdir -p $(VIEW_WORK)
	@$(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) $(TIMER_CMD) tests/views/read_macro.tcl \
	  > $(VIEW_WORK)/read_macro.log 2>&1; status=$$?; \
	grep -E '^(macro|path|PASS|FAIL)' $(VIEW_WORK)/read_macro.log; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(VIEW_WORK)/read_macro.log
	@$(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) $(TIMER_CMD) tests/views/read_spef.tcl \
	  > $(VIEW_WORK)/read_spef.log 2>&1; status=$$?; \
	grep -E '^(netlist|spef|timing|PASS|FAIL)' $(VIEW_WORK)/read_spef.log; \
	[ $$status -eq 0 ] && grep -q '^PASS' $(VIEW_WORK)/read_spef.log

# Each check must reject a damaged copy of a view: a SPEF without one net, a views folder
# without the fast SPEF, a LEF without one pin, a Liberty model without one pin, and SDC files
# that source a script or lose a port delay.
VIEW_BAD = $(VIEW_WORK)/bad

# $(call expect_failure,LOG,WHAT,PATTERN) passes only if the run that set status failed and its log
# matches PATTERN.
expect_failure = if [ $$status -eq 0 ]; then echo "FAIL $(2) passed"; exit 1; fi; \
  grep -E '$(3)' $(1) | head -n 4; \
  grep -qE '$(3)' $(1) || { echo "FAIL $(2) failed without naming the fault"; tail -n 5 $(1); exit 1; }; \
  echo "$(2) fails as it must"

views-check-selftest:
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/spef $(VIEW_BAD)/missing
	@for file in $(VIEW_FILES); do \
	  ln -s $(abspath $(VIEW_DIR))/$$file $(VIEW_BAD)/spef/$$file; \
	  ln -s $(abspath $(VIEW_DIR))/$$file $(VIEW_BAD)/missing/$$file; \
	done
	@rm $(VIEW_BAD)/spef/aosta_pbuf_slow.spef $(VIEW_BAD)/missing/aosta_pbuf_fast.spef
	awk '/^\*D_NET /{nets++; if (nets == 1000) {skip = 1; print "left out:", $$0 > "/dev/stderr"}} \
	  !skip {print} skip && /^\*END/ {skip = 0}' $(VIEW_DIR)/aosta_pbuf_slow.spef > $(VIEW_BAD)/spef/aosta_pbuf_slow.spef
	@$(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) VIEW_DIR=$(VIEW_BAD)/spef $(TIMER_CMD) tests/views/read_spef.tcl \
	  > $(VIEW_BAD)/spef.log 2>&1; status=$$?; $(call expect_failure,$(VIEW_BAD)/spef.log,read-back of a SPEF without one net,^FAIL slow: driver )
	@$(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) VIEW_DIR=$(VIEW_BAD)/missing $(TIMER_CMD) tests/views/read_spef.tcl \
	  > $(VIEW_BAD)/missing.log 2>&1; status=$$?; $(call expect_failure,$(VIEW_BAD)/missing.log,read-back without the fast SPEF,^FAIL missing views: .*fast.spef)
	awk '/^  PIN in0_valid$$/{skip = 1} !skip {print} skip && /^  END in0_valid$$/ {skip = 0}' \
	  $(VIEW_DIR)/aosta_pbuf.lef > $(VIEW_BAD)/no_pin.lef
	@VIEW_PART=lef VIEW_CHECK_FILES=$(VIEW_BAD)/no_pin.lef $(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) \
	  $(PNR_CMD) flow/views.tcl > $(VIEW_BAD)/lef.log 2>&1; status=$$?; \
	  $(call expect_failure,$(VIEW_BAD)/lef.log,LEF check of a LEF without in0_valid,port in0_valid has no pin)
	sed 's/pin("in0_valid")/pin("in0_valid_renamed")/' $(VIEW_DIR)/aosta_pbuf_slow.lib > $(VIEW_BAD)/aosta_pbuf_slow.lib
	@VIEW_PART=lib VIEW_CORNER=slow VIEW_CHECK_FILES=$(VIEW_BAD)/aosta_pbuf_slow.lib \
	  $(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) $(PNR_CMD) flow/views.tcl > $(VIEW_BAD)/lib.log 2>&1; status=$$?; \
	  $(call expect_failure,$(VIEW_BAD)/lib.log,Liberty check of a model without in0_valid,port in0_valid has no pin)
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEW_DIR)/aosta_pbuf_func.sdc; } > $(VIEW_BAD)/sourcing.sdc
	awk '/^set_output_delay .*-max .*get_ports \{out1_eop\}/ && !done {done = 1; next} {print}' \
	  $(VIEW_DIR)/aosta_pbuf_func.sdc > $(VIEW_BAD)/lost_delay.sdc
	@VIEW_PART=sdc VIEW_MODE=func VIEW_CHECK_FILES="$(VIEW_BAD)/sourcing.sdc $(VIEW_BAD)/lost_delay.sdc" \
	  $(call view_env,$(VIEW_STAGE),$(VIEW_PLATFORM)) $(PNR_CMD) flow/views.tcl > $(VIEW_BAD)/sdc.log 2>&1; status=$$?; \
	  $(call expect_failure,$(VIEW_BAD)/sdc.log,SDC check of a sourcing SDC,sourcing.sdc: line 1 sources); \
	  $(call expect_failure,$(VIEW_BAD)/sdc.log,SDC check of an SDC without one output delay,lost_delay.sdc: missing output delay -max on out1_eop)
