# Aosta-PBUF build: RTL checks, synthesis, layout, sign-off.

SHELL      := /bin/bash
TOP        := aosta_pbuf
BUILD      := build
CONFIG     := signoff/$(TOP).toml
THREADS    ?= 8

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := $(wildcard tb/models/*.sv)

.PHONY: all ci lint bench mutants depth model early signoff clean

all: place

# The last netlist of the flow that CI runs is the placed one, with scan.
EQUIV_NETLIST := $(BUILD)/flow/place.v

# CONTENT STAMPS
# A target depends on stamps of the files it reads, so that a fresh checkout with its build kept
# redoes nothing. A stamp holds the file's SHA-256 and is rewritten only when that changes.
STAMP_DIR := $(BUILD)/stamps
stamp      = $(addsuffix .sha256,$(addprefix $(STAMP_DIR)/,$(1)))
DRY_RUN   := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

.PHONY: FORCE
.NOTINTERMEDIATE: $(STAMP_DIR)/%.sha256

ifeq ($(DRY_RUN),)
$(STAMP_DIR)/%.sha256: % FORCE
	@scripts/content_stamp.sh $(STAMP_DIR) $<
else
# make -n prints every recipe line, even one that it runs, so the stamp is kept by $(shell),
# which prints nothing.
$(STAMP_DIR)/%.sha256: % FORCE
	+$(shell scripts/content_stamp.sh --dry-run $(if $(filter $<,$?),--newer) $(STAMP_DIR) $< || echo false)
endif

# tool commands and the synthesis and equivalence rules
include tools/tools.mk

# kit update for the ECO, ahead of the layout stages that read it
include eco/kit.mk

# patched sources of release 1.3, applied to a copy
include eco/metal.mk

# layout stages and the hand-off views
include flow/flow.mk
include flow/views.mk
include flow/release.mk
include flow/spare_patch.mk

# the project's own checks of netlists and RTL, and of the ECO against the frozen build
include scripts/checks.mk
include scripts/eco_checks.mk

# release 1.3: the metal-only patch on the ECO layout
include flow/metal.mk

# RTL CHECKS
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) $(RTL_FILES) $(MODEL_FILES)

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants,coverage --out $(BUILD)/signoff/mutants

depth:
	tests/depth/run.sh

model:
	model/run

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# WHOLE SIGN-OFF
# Every result from the RTL to the merged GDS of the frozen build and of the ECO, the project's own
# checks on both final netlists, the sign-off command on both layouts, the path-class, hold-buffer,
# scan-link, macro-lead, spare and ingress-clock reports, the hand-off views of both builds read
# back, and the comparison with the previous release's abstract. Then release 1.3's metal-only
# patch on the ECO layout, with its timing, base-layer XOR, banned-cell and own checks, its
# sign-off, its views read back and the comparison of its abstract with the ECO build's. Every
# step runs, and the target fails at the end if any step failed.
# RECORD=--record writes the figures to runs/.
RECORD ?=
ECO_CONFIG := signoff/$(TOP)_eco.toml

signoff: final eco
	@failed=""; \
	$(MAKE) --no-print-directory checks NETLIST_FINAL=$(BUILD)/flow/close.v \
	  SCAN_CHAINS=$(BUILD)/flow/scan_chains_tree.txt || failed="$$failed checks"; \
	signoff run $(CONFIG) -j $(THREADS) $(RECORD) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks NETLIST_FINAL=$(BUILD)/flow/eco.v CHECKS_BUILD=$(BUILD)/checks_eco \
	  SCAN_CHAINS=$(BUILD)/flow/scan_chains_tree.txt || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory kit-check kit-check-selftest eco-banned eco-banned-selftest \
	  frozen-diff frozen-diff-selftest || failed="$$failed eco-targets"; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(RECORD) || failed="$$failed signoff-eco"; \
	$(MAKE) --no-print-directory path-classes path-classes-eco macro-lead-selftest \
	  spare-report spare-report-eco spare-report-selftest ingress-clock || failed="$$failed reports"; \
	$(MAKE) --no-print-directory views views-eco views-check && \
	  $(MAKE) --no-print-directory views-check VIEW_STAGE=eco VIEW_PLATFORM=$(ECO_PLATFORM) || failed="$$failed views"; \
	$(MAKE) --no-print-directory release-compare release-compare-selftest || failed="$$failed release-compare"; \
	$(MAKE) --no-print-directory metal-synth metal metal-base-selftest metal-timing metal-xor metal-banned \
	  || failed="$$failed metal"; \
	$(MAKE) --no-print-directory metal-checks || failed="$$failed metal-checks"; \
	signoff run $(METAL_CONFIG) -j $(THREADS) $(RECORD) || failed="$$failed signoff-metal"; \
	$(MAKE) --no-print-directory metal-drc-windows || failed="$$failed metal-drc-windows"; \
	$(MAKE) --no-print-directory views-metal && \
	  $(MAKE) --no-print-directory views-check VIEW_STAGE=$(METAL_STAGE) VIEW_PLATFORM=$(ECO_PLATFORM) && \
	  $(MAKE) --no-print-directory metal-compare || failed="$$failed metal-views"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all three sign-offs and all own checks passed"

# CONTINUOUS INTEGRATION
ci: bench mutants metal-bench place place-constraints place-constraints-selftest place-check place-check-selftest early equiv checks checks-selftest depth

clean:
	rm -rf $(BUILD)/*
