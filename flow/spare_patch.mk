# METAL-ONLY PATCH WITH SPARE CELLS
# Included by the top Makefile after flow/flow.mk, which gives PNR_CMD and FLOW_BUILD. The patch
# file names the spare pins and the nets that they join. The released database and its DEF are
# inputs and are never remade here, because the stage rules behind them would rerun the flow.

SPARE_PATCH        ?= eco/spare_patch_trial.txt
SPARE_PATCH_BUILD  ?= $(BUILD)/spare_patch
SPARE_BASE_STAGE   ?= close
SPARE_BASE_DEF     ?= $(FLOW_BUILD)/$(SPARE_BASE_STAGE).def
SPARE_RELEASED_GDS ?= $(SPARE_PATCH_BUILD)/released/released.gds
SPARE_PATCH_CONFIG ?= signoff/$(TOP)_spare_patch.toml
SPARE_PATCH_CHECKS ?= frozen,placement,routing,lvs
TECH_LEF           := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYER_PROPERTIES   := $(PLATFORM_DIR)/KLayout/asap7.lyp
KLAYOUT_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: spare-patch-trial spare-patch-selftest spare-patch-signoff

spare-patch-trial: $(SPARE_PATCH_BUILD)/patched.gds $(SPARE_RELEASED_GDS)
	python3 scripts/metal_eco_def.py check $(SPARE_BASE_DEF) $(SPARE_PATCH_BUILD)/patched.def \
	  $(SPARE_PATCH_BUILD)/changed_nets.txt --lef $(TECH_LEF) --metals M2-M7 --cuts V1-V6 \
	  | tee $(SPARE_PATCH_BUILD)/def_check.txt; exit $${PIPESTATUS[0]}
	$(KLAYOUT_PYTHON) scripts/base_layers_xor.py $(SPARE_RELEASED_GDS) $(SPARE_PATCH_BUILD)/patched.gds \
	  --lyp $(LAYER_PROPERTIES) --top-layer M1 | tee $(SPARE_PATCH_BUILD)/xor.txt; exit $${PIPESTATUS[0]}

# CONNECT
# The spares are reconnected in the released database, where their dont_touch marks are, and
# every changed net loses its wires.
$(SPARE_PATCH_BUILD)/connected.def: $(call stamp,$(SPARE_PATCH) flow/metal_eco_connect.tcl $(FLOW_SETTINGS))
	@test -s $(FLOW_BUILD)/$(SPARE_BASE_STAGE).odb || { echo "FAIL no $(FLOW_BUILD)/$(SPARE_BASE_STAGE).odb"; exit 1; }
	@mkdir -p $(SPARE_PATCH_BUILD)
	SPARE_PATCH=$(SPARE_PATCH) SPARE_PATCH_BUILD=$(SPARE_PATCH_BUILD) SPARE_BASE_STAGE=$(SPARE_BASE_STAGE) \
	  $(PNR_CMD) flow/metal_eco_connect.tcl > $(SPARE_PATCH_BUILD)/connect.log 2>&1 || \
	  { tail -n 30 $(SPARE_PATCH_BUILD)/connect.log; exit 1; }
	@cat $(SPARE_PATCH_BUILD)/connect.rpt

# ROUTE AND SPLICE
$(SPARE_PATCH_BUILD)/routed.def: $(SPARE_PATCH_BUILD)/connected.def $(call stamp,flow/metal_eco_route.tcl scripts/metal_eco_def.py)
	python3 scripts/metal_eco_def.py prune $< $(SPARE_PATCH_BUILD)/dropped_vias.txt $(SPARE_PATCH_BUILD)/connected_pruned.def \
	  --pins $(SPARE_PATCH_BUILD)/kept_pins.txt
	SPARE_PATCH_BUILD=$(SPARE_PATCH_BUILD) SPARE_ROUTE_DEF=$(SPARE_PATCH_BUILD)/connected_pruned.def \
	  $(PNR_CMD) flow/metal_eco_route.tcl > $(SPARE_PATCH_BUILD)/route.log 2>&1 || \
	  { tail -n 30 $(SPARE_PATCH_BUILD)/route.log; exit 1; }
	@grep -E '^(metal ECO|detailed route pass)' $(SPARE_PATCH_BUILD)/route.log

$(SPARE_PATCH_BUILD)/patched.def: $(SPARE_PATCH_BUILD)/routed.def $(call stamp,scripts/metal_eco_def.py)
	@test -s $(SPARE_BASE_DEF) || { echo "FAIL no $(SPARE_BASE_DEF)"; exit 1; }
	python3 scripts/metal_eco_def.py splice $(SPARE_BASE_DEF) $< $(SPARE_PATCH_BUILD)/changed_nets.txt $@ \
	  --dropped $(SPARE_PATCH_BUILD)/dropped_vias.txt --pins $(SPARE_PATCH_BUILD)/kept_pins.txt

# GDS
# The merge keeps its technology file beside the GDS, so each GDS has a folder of its own.
$(SPARE_PATCH_BUILD)/patched.gds: $(SPARE_PATCH_BUILD)/patched.def $(call stamp,scripts/merge_gds.sh)
	scripts/merge_gds.sh $< $@

$(SPARE_RELEASED_GDS): $(call stamp,scripts/merge_gds.sh)
	@test -s $(SPARE_BASE_DEF) || { echo "FAIL no $(SPARE_BASE_DEF)"; exit 1; }
	@mkdir -p $(@D)
	scripts/merge_gds.sh $(SPARE_BASE_DEF) $@

# SELF-TEST
# The DEF check must reject a held net whose first wire moved by a track, and the XOR must see
# the patch's first spare moved by a site.
spare-patch-selftest: $(SPARE_PATCH_BUILD)/patched.def $(SPARE_RELEASED_GDS)
	@mkdir -p $(SPARE_PATCH_BUILD)/selftest
	held=$$(awk '/^NETS /{inside = 1; next} inside && /^    - /{print $$2; exit}' $(SPARE_PATCH_BUILD)/patched.def); \
	python3 tests/cases/moved_in_def.py wire $$held $(SPARE_PATCH_BUILD)/patched.def $(SPARE_PATCH_BUILD)/selftest/moved_wire.def
	@if python3 scripts/metal_eco_def.py check $(SPARE_BASE_DEF) $(SPARE_PATCH_BUILD)/selftest/moved_wire.def \
	    $(SPARE_PATCH_BUILD)/changed_nets.txt --lef $(TECH_LEF) > $(SPARE_PATCH_BUILD)/selftest/moved_wire.txt; then \
	  echo "DEF check passed a moved wire"; exit 1; \
	fi
	@grep '^FAIL' $(SPARE_PATCH_BUILD)/selftest/moved_wire.txt
	@rm -f $(SPARE_PATCH_BUILD)/selftest/moved_wire.def
	cell=$$(awk '!/^#/ && NF {print $$1; exit}' $(SPARE_PATCH)); \
	python3 tests/cases/moved_in_def.py cell $$cell $(SPARE_PATCH_BUILD)/patched.def $(SPARE_PATCH_BUILD)/selftest/moved_cell.def
	scripts/merge_gds.sh $(SPARE_PATCH_BUILD)/selftest/moved_cell.def $(SPARE_PATCH_BUILD)/selftest/moved_cell.gds
	@$(KLAYOUT_PYTHON) scripts/base_layers_xor.py $(SPARE_RELEASED_GDS) $(SPARE_PATCH_BUILD)/selftest/moved_cell.gds \
	  --lyp $(LAYER_PROPERTIES) --top-layer M1 > $(SPARE_PATCH_BUILD)/selftest/moved_cell.txt; status=$$?; \
	rm -f $(SPARE_PATCH_BUILD)/selftest/moved_cell.def $(SPARE_PATCH_BUILD)/selftest/moved_cell.gds; \
	grep -E 'xor polygons +[1-9]|^FAIL' $(SPARE_PATCH_BUILD)/selftest/moved_cell.txt; \
	if [ $$status -ne 1 ]; then echo "XOR passed a moved cell"; exit 1; fi
	@echo "DEF check rejects a moved wire and the XOR a moved cell"

# SIGN-OFF
# The checks that a metal-only change can be judged by without its timing.
spare-patch-signoff: $(SPARE_PATCH_BUILD)/patched.gds
	signoff run $(SPARE_PATCH_CONFIG) --only $(SPARE_PATCH_CHECKS) --out $(BUILD)/signoff/spare_patch -j 4
