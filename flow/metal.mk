# RELEASE 1.3: METAL-ONLY PATCH ON THE ECO LAYOUT
# Included by the top Makefile after the layout, view, spare-patch and ECO check includes and
# eco/metal.mk.
# The patch reconnects spare cells of 1.2's kit-updated database. The released results are
# checked against their listed hashes first, and are never remade here.

METAL_PATCH       ?= eco/count_hold_patch.txt
RELEASE_1_2_COMMIT := 5e74dc8
METAL_BASE_HASHES ?= eco/release_1_2.sha256
METAL_BASE_STAGE  := eco
METAL_STAGE       := eco_metal
METAL_PATCH_DIR   := $(METAL_DIR)/patch
METAL_TIMING_DIR  := $(METAL_DIR)/timing
METAL_DEF         := $(FLOW_BUILD)/$(METAL_STAGE).def
METAL_ODB         := $(FLOW_BUILD)/$(METAL_STAGE).odb
METAL_NETLIST     := $(FLOW_BUILD)/$(METAL_STAGE).v
METAL_GDS         := $(FLOW_BUILD)/$(METAL_STAGE).gds
BASE_RESULTS      := $(FLOW_BUILD)/close.def $(FLOW_BUILD)/close.v $(FLOW_BUILD)/eco.def $(FLOW_BUILD)/eco.v
METAL_ENV          = SPARE_PATCH=$(METAL_PATCH) SPARE_PATCH_BUILD=$(METAL_PATCH_DIR) \
                     SPARE_BASE_STAGE=$(METAL_BASE_STAGE) ECO_PLATFORM=$(ECO_PLATFORM)

.PHONY: metal metal-base metal-base-list metal-base-selftest metal-timing metal-xor metal-banned metal-checks \
        metal-compare views-metal metal-drc-windows

metal: $(METAL_ODB) $(METAL_GDS)

# BASE
# The list is written once, from a build of release 1.2's commit.
metal-base-list:
	scripts/base_hashes.sh write $(METAL_BASE_HASHES) $(RELEASE_1_2_COMMIT) $(BASE_RESULTS)

metal-base:
	scripts/base_hashes.sh check $(METAL_BASE_HASHES)

# The check must stop on a list in which one hash differs, and on a list that names no file.
metal-base-selftest:
	@mkdir -p $(METAL_DIR)
	awk '!/^#/ && !done {$$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); done = 1} {print}' $(METAL_BASE_HASHES) > $(METAL_DIR)/hashes_changed.txt
	@if scripts/base_hashes.sh check $(METAL_DIR)/hashes_changed.txt > $(METAL_DIR)/hashes_changed.log; then \
	  echo "base check passed a changed hash"; exit 1; \
	fi
	@grep '^FAIL .* differs from release 1.2' $(METAL_DIR)/hashes_changed.log
	@grep '^#' $(METAL_BASE_HASHES) > $(METAL_DIR)/hashes_empty.txt
	@if scripts/base_hashes.sh check $(METAL_DIR)/hashes_empty.txt > $(METAL_DIR)/hashes_empty.log; then \
	  echo "base check passed a list without files"; exit 1; \
	fi
	@grep '^FAIL .* lists no file' $(METAL_DIR)/hashes_empty.log
	@echo "base check rejects a changed hash and an empty list"

# CONNECT
$(METAL_PATCH_DIR)/connected.def: $(call stamp,$(METAL_PATCH) $(METAL_BASE_HASHES) flow/metal_eco_connect.tcl $(FLOW_SETTINGS))
	scripts/base_hashes.sh check $(METAL_BASE_HASHES)
	@test -s $(FLOW_BUILD)/$(METAL_BASE_STAGE).odb || { echo "FAIL no $(FLOW_BUILD)/$(METAL_BASE_STAGE).odb"; exit 1; }
	@mkdir -p $(METAL_PATCH_DIR)
	$(METAL_ENV) $(PNR_CMD) flow/metal_eco_connect.tcl > $(METAL_PATCH_DIR)/connect.log 2>&1 || \
	  { tail -n 30 $(METAL_PATCH_DIR)/connect.log; exit 1; }
	@cat $(METAL_PATCH_DIR)/connect.rpt

# ROUTE AND SPLICE
# The changed nets are routed with every other wire held, and only their wiring joins the base DEF.
$(METAL_PATCH_DIR)/routed.def: $(METAL_PATCH_DIR)/connected.def $(call stamp,flow/metal_eco_route.tcl scripts/metal_eco_def.py)
	python3 scripts/metal_eco_def.py prune $< $(METAL_PATCH_DIR)/dropped_vias.txt $(METAL_PATCH_DIR)/connected_pruned.def \
	  --pins $(METAL_PATCH_DIR)/kept_pins.txt
	$(METAL_ENV) SPARE_ROUTE_DEF=$(METAL_PATCH_DIR)/connected_pruned.def $(PNR_CMD) flow/metal_eco_route.tcl \
	  > $(METAL_PATCH_DIR)/route.log 2>&1 || \
	  { tail -n 30 $(METAL_PATCH_DIR)/route.log; exit 1; }
	@grep -E '^(metal ECO|detailed route pass)' $(METAL_PATCH_DIR)/route.log

$(METAL_DEF): $(METAL_PATCH_DIR)/routed.def $(call stamp,scripts/metal_eco_def.py)
	python3 scripts/metal_eco_def.py splice $(FLOW_BUILD)/$(METAL_BASE_STAGE).def $< \
	  $(METAL_PATCH_DIR)/changed_nets.txt $@.tmp --dropped $(METAL_PATCH_DIR)/dropped_vias.txt \
	  --pins $(METAL_PATCH_DIR)/kept_pins.txt
	python3 scripts/metal_eco_def.py check $(FLOW_BUILD)/$(METAL_BASE_STAGE).def $@.tmp \
	  $(METAL_PATCH_DIR)/changed_nets.txt --lef $(TECH_LEF) --metals M2-M7 --cuts V1-V6 \
	  | tee $(METAL_PATCH_DIR)/def_check.txt; exit $${PIPESTATUS[0]}
	mv $@.tmp $@

# DATABASE
# The views and a later metal-only change start from a database, which also carries the
# dont_touch marks of the spares that stay spare and of their tie nets.
$(METAL_ODB) $(METAL_NETLIST) &: $(METAL_DEF) $(call stamp,flow/metal_db.tcl)
	$(METAL_ENV) $(PNR_CMD) flow/metal_db.tcl > $(METAL_PATCH_DIR)/database.log 2>&1 || \
	  { tail -n 30 $(METAL_PATCH_DIR)/database.log; exit 1; }
	@grep -E '^metal database' $(METAL_PATCH_DIR)/database.log

# Written after the database, which the views check it against.
$(METAL_GDS): $(METAL_DEF) $(METAL_ODB) $(call stamp,scripts/merge_gds.sh)
	PLATFORM_DIR=$(ECO_PLATFORM) scripts/merge_gds.sh $< $@

# TIMING OF THE CHANGED NETS
# Each changed net's worst setup and hold path on the patched layout, and the same paths on the
# base, at SS and FF in both modes, one session each.
METAL_SCENES := func:slow func:fast shift:slow shift:fast

metal-timing: $(METAL_DEF)
	@mkdir -p $(METAL_TIMING_DIR)
	@for scene in $(METAL_SCENES); do \
	  mode=$${scene%%:*}; corner=$${scene#*:}; \
	  METAL_TIMING_DEF=$(METAL_DEF) METAL_TIMING_CORNER=$$corner METAL_TIMING_MODE=$$mode \
	    METAL_TIMING_NETS=$(METAL_PATCH_DIR)/changed_nets.txt \
	    METAL_TIMING_OUT=$(METAL_TIMING_DIR)/patched_$${mode}_$$corner.tsv ECO_PLATFORM=$(ECO_PLATFORM) \
	    $(PNR_CMD) flow/metal_timing.tcl > $(METAL_TIMING_DIR)/patched_$${mode}_$$corner.log 2>&1 || \
	    { tail -n 20 $(METAL_TIMING_DIR)/patched_$${mode}_$$corner.log; exit 1; }; \
	  METAL_TIMING_DEF=$(FLOW_BUILD)/$(METAL_BASE_STAGE).def METAL_TIMING_CORNER=$$corner METAL_TIMING_MODE=$$mode \
	    METAL_TIMING_NETS=$(METAL_PATCH_DIR)/changed_nets.txt \
	    METAL_TIMING_PAIRS=$(METAL_TIMING_DIR)/patched_$${mode}_$$corner.tsv \
	    METAL_TIMING_OUT=$(METAL_TIMING_DIR)/base_$${mode}_$$corner.tsv ECO_PLATFORM=$(ECO_PLATFORM) \
	    $(PNR_CMD) flow/metal_timing.tcl > $(METAL_TIMING_DIR)/base_$${mode}_$$corner.log 2>&1 || \
	    { tail -n 20 $(METAL_TIMING_DIR)/base_$${mode}_$$corner.log; exit 1; }; \
	done
	python3 scripts/metal_timing_table.py $(METAL_TIMING_DIR) $(METAL_SCENES) \
	  | tee $(FLOW_BUILD)/reports/metal_timing.txt; exit $${PIPESTATUS[0]}

# BASE LAYERS
# M1 and every layer below it must be 1.2's ECO layout's, shape for shape.
metal-xor: $(METAL_GDS)
	@test -s $(FLOW_BUILD)/$(METAL_BASE_STAGE).gds || { echo "FAIL no $(FLOW_BUILD)/$(METAL_BASE_STAGE).gds"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/base_layers_xor.py $(FLOW_BUILD)/$(METAL_BASE_STAGE).gds $(METAL_GDS) \
	  --lyp $(LAYER_PROPERTIES) --top-layer M1 | tee $(FLOW_BUILD)/reports/metal_xor.txt; exit $${PIPESTATUS[0]}

metal-banned: $(METAL_NETLIST) $(BANNED_LIST)
	python3 scripts/eco_banned.py $(METAL_NETLIST) $(BANNED_LIST)

# The own checks of a final netlist: scan shift through all eight chains, four-state reset and
# the SLVT share.
metal-checks: $(METAL_NETLIST)
	$(MAKE) --no-print-directory checks NETLIST_FINAL=$(METAL_NETLIST) CHECKS_BUILD=$(BUILD)/checks_metal \
	  SCAN_CHAINS=$(FLOW_BUILD)/scan_chains_tree.txt

# ABSTRACT AGAINST 1.2'S ECO BUILD
metal-compare: $(METAL_DEF)
	@test -s $(VIEW_BUILD)/$(METAL_STAGE)/$(TOP)_spares.txt || { echo "FAIL no spare list of $(METAL_STAGE): make views-metal first"; exit 1; }
	@test -s $(VIEW_BUILD)/$(METAL_BASE_STAGE)/$(TOP).lef || { echo "FAIL no LEF of $(METAL_BASE_STAGE): make views-eco first"; exit 1; }
	python3 scripts/frozen_diff.py --spares $(VIEW_BUILD)/$(METAL_STAGE)/$(TOP)_spares.txt \
	  $(FLOW_BUILD)/$(METAL_BASE_STAGE).def $(METAL_DEF)
	@if cmp -s $(VIEW_BUILD)/$(METAL_BASE_STAGE)/$(TOP).lef $(VIEW_BUILD)/$(METAL_STAGE)/$(TOP).lef; then \
	  echo "LEF of 1.2's ECO build and of the patched layout are equal"; \
	else \
	  diff $(VIEW_BUILD)/$(METAL_BASE_STAGE)/$(TOP).lef $(VIEW_BUILD)/$(METAL_STAGE)/$(TOP).lef | head -n 20; \
	  echo "FAIL the patched layout's LEF differs from 1.2's ECO build's"; exit 1; \
	fi

# DRC WINDOWS
# ASAP7's DRC runs on a draw of the die's windows. This lists how much of each changed net's
# wiring the metal sign-off's draw held.
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_metal

metal-drc-windows: $(METAL_DEF)
	@test -d $(METAL_SIGNOFF_OUT)/drc || { echo "FAIL no DRC windows in $(METAL_SIGNOFF_OUT): run the metal sign-off first"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/metal_drc_windows.py $(METAL_SIGNOFF_OUT)/drc $(METAL_DEF) \
	  $(METAL_PATCH_DIR)/changed_nets.txt | tee $(FLOW_BUILD)/reports/metal_drc_windows.txt; exit $${PIPESTATUS[0]}

# HAND-OFF VIEWS
# The spare list marks the spares that the patch uses with the function that each now serves.
views-metal: export SPARE_USES := $(METAL_PATCH)
views-metal: $(METAL_ODB) $(METAL_GDS)
	$(call write_views,$(METAL_STAGE),$(ECO_PLATFORM))
