# RELEASE 1.0 AS THE REFERENCE ABSTRACT
# Included by the top Makefile after flow/flow.mk and flow/views.mk. Later releases keep the abstract
# of release 1.0: outline, pins and pin order, macros and supply shapes. Release 1.0 is built from its
# own commit in a folder of its own, and its close DEF and LEF are compared with this build's.
RELEASE_1_0   := bd47ae7
REFERENCE_DIR ?= $(BUILD)/reference
REFERENCE_DEF := $(REFERENCE_DIR)/build/flow/close.def
REFERENCE_LEF := $(REFERENCE_DIR)/build/views/close/$(TOP).lef

.PHONY: reference release-compare

reference: $(REFERENCE_DEF) $(REFERENCE_LEF)

$(REFERENCE_DEF) $(REFERENCE_LEF) &:
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)/build
	git archive --prefix=src/ $(RELEASE_1_0) | tar -x -C $(REFERENCE_DIR)
	ln -s ../build $(REFERENCE_DIR)/src/build
	$(MAKE) -C $(REFERENCE_DIR)/src final views PNR_THREADS=$(PNR_THREADS) > $(REFERENCE_DIR)/make.log 2>&1 || \
	  { tail -n 30 $(REFERENCE_DIR)/make.log; exit 1; }

release-compare: $(REFERENCE_DEF) $(REFERENCE_LEF) $(FLOW_BUILD)/close.def views
	python3 scripts/frozen_diff.py $(REFERENCE_DEF) $(FLOW_BUILD)/close.def
	@if cmp -s $(REFERENCE_LEF) $(VIEW_BUILD)/close/$(TOP).lef; then \
	  echo "LEF of release 1.0 and of this build are equal"; \
	else \
	  diff $(REFERENCE_LEF) $(VIEW_BUILD)/close/$(TOP).lef | head -n 20; echo "FAIL the LEF differs from release 1.0"; exit 1; \
	fi
