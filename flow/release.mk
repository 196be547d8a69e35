# PREVIOUS RELEASE AS THE REFERENCE ABSTRACT
# Included by the top Makefile after flow/flow.mk and flow/views.mk. A release keeps the abstract of
# the one before it: outline, pins and pin order, macros, supply shapes and the fixed cells other than
# the spares. The previous release is built from its own commit in a folder of its own, and its close
# DEF and LEF are compared with this build's. The spares' places are compared with their hand-off
# list. Release 1.0 (bd47ae7) stays buildable the same way, with REFERENCE_COMMIT and REFERENCE_DIR.
REFERENCE_COMMIT ?= ef16a1d
REFERENCE_DIR    ?= $(BUILD)/reference
REFERENCE_DEF    := $(REFERENCE_DIR)/build/flow/close.def
REFERENCE_LEF    := $(REFERENCE_DIR)/build/views/close/$(TOP).lef
SPARE_VIEW       := $(VIEW_BUILD)/close/$(TOP)_spares.txt

.PHONY: reference release-compare release-compare-selftest

reference: $(REFERENCE_DEF) $(REFERENCE_LEF)

$(REFERENCE_DEF) $(REFERENCE_LEF) &:
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)/build
	git archive --prefix=src/ $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_DIR)
	ln -s ../build $(REFERENCE_DIR)/src/build
	$(MAKE) -C $(REFERENCE_DIR)/src final views PNR_THREADS=$(PNR_THREADS) > $(REFERENCE_DIR)/make.log 2>&1 || \
	  { tail -n 30 $(REFERENCE_DIR)/make.log; exit 1; }

release-compare: $(REFERENCE_DEF) $(REFERENCE_LEF) $(FLOW_BUILD)/close.def views
	python3 scripts/frozen_diff.py --spares $(SPARE_VIEW) $(REFERENCE_DEF) $(FLOW_BUILD)/close.def
	@if cmp -s $(REFERENCE_LEF) $(VIEW_BUILD)/close/$(TOP).lef; then \
	  echo "LEF of $(REFERENCE_COMMIT) and of this build are equal"; \
	else \
	  diff $(REFERENCE_LEF) $(VIEW_BUILD)/close/$(TOP).lef | head -n 20; echo "FAIL the LEF differs from $(REFERENCE_COMMIT)'s"; exit 1; \
	fi

# The comparison must reject a spare list in which one spare stands 0.054 um off its place.
release-compare-selftest: $(REFERENCE_DEF) $(FLOW_BUILD)/close.def
	@test -s $(SPARE_VIEW) || { echo "FAIL no spare list $(SPARE_VIEW): make views first"; exit 1; }
	awk 'NR == 1 && !/^#/ {$$3 = sprintf("%.3f", $$3 + 0.054)} {print}' $(SPARE_VIEW) > $(FLOW_BUILD)/spares_moved.txt
	@if python3 scripts/frozen_diff.py --spares $(FLOW_BUILD)/spares_moved.txt $(REFERENCE_DEF) $(FLOW_BUILD)/close.def \
	    > $(FLOW_BUILD)/reports/release_compare_selftest.txt; then \
	  echo "release comparison passed a moved spare"; exit 1; \
	fi
	@grep -E '^spares: [0-9]+ as listed, 1 not$$' $(FLOW_BUILD)/reports/release_compare_selftest.txt
	@echo "release comparison rejects a spare off its listed place"
