# PATCHED SOURCES OF RELEASE 1.3
# Included by the top Makefile. The frozen design's RTL and bench stay as they are, and the
# patches of the counter hold are applied to a copy with a design description of its own.

METAL_DIR      ?= $(BUILD)/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_DESIGN   := $(METAL_SRC)/design.json
METAL_PATCHES  := eco/count_hold_rtl.patch eco/count_hold_model.patch eco/count_hold_bench.patch
METAL_SOURCES  := $(RTL_FILES) $(shell find tb -type f | sort)
METAL_CONFIG   := signoff/$(TOP)_metal.toml
METAL_SYNTH    := $(METAL_DIR)/synth/$(TOP).v
METAL_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: metal-src metal-synth metal-bench metal-mutants

metal-src: $(METAL_DESIGN)
metal-synth: $(METAL_SYNTH)

$(METAL_DESIGN): $(call stamp,design.json $(METAL_SOURCES) $(METAL_PATCHES) scripts/metal_design.py)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; \
	done
	python3 scripts/metal_design.py design.json $(METAL_SRC) $@

# The copy's bench, and its coverage and mutants, as sign-off runs them on the patched configuration.
metal-bench: $(METAL_DESIGN) $(KIT_STAMP)
	signoff run $(METAL_CONFIG) -j $(THREADS) --only design,bench -D metal=$(METAL_DIR) --out $(BUILD)/signoff/metal_bench

metal-mutants: $(METAL_DESIGN) $(KIT_STAMP)
	signoff run $(METAL_CONFIG) -j $(THREADS) --only mutants,coverage -D metal=$(METAL_DIR) --out $(BUILD)/signoff/metal_mutants

# The copy is synthesized by the project's synthesis script, for sign-off's equivalence.
$(METAL_SYNTH): $(METAL_DESIGN) $(call stamp,tools/synth.tcl $(FUNC_SDC) $(SS_LIB_FILES))
	$(call run_synthesis,$(METAL_RTL),$(@D))
