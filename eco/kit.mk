# KIT UPDATE
# Included by the top Makefile after tools/tools.mk. The updated platform copy is built from the
# installed kit and never committed.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_DIR      ?= $(BUILD)/eco
ECO_PLATFORM ?= $(ECO_DIR)/platform
KIT_STAMP    := $(ECO_DIR)/kit.stamp
KIT_JOBS     ?= 2

.PHONY: kit kit-check kit-check-selftest

kit: $(KIT_STAMP)

# Content stamps stand for the script where the top Makefile gives them.
KIT_SCRIPT := $(if $(value stamp),$(call stamp,eco/kit_update.py),eco/kit_update.py)

$(KIT_STAMP): $(KIT_SCRIPT) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	python3 eco/kit_update.py $(ECO_PLATFORM) --platform $(PLATFORM_DIR) --jobs $(KIT_JOBS) \
	  > $(ECO_DIR)/kit_update.log || { cat $(ECO_DIR)/kit_update.log; exit 1; }
	@grep -E '^(total|setRC|rcx|Liberty)' $(ECO_DIR)/kit_update.log
	cd $(ECO_PLATFORM) && sha256sum banned_cells.txt setRC.tcl rcx_patterns.rules > $(abspath $@)

kit-check: $(KIT_STAMP)
	python3 tests/kit/check_kit.py $(ECO_PLATFORM) --platform $(PLATFORM_DIR)

# The installed kit, read as if it were the copy, must fail on capacitance, the ban list and
# the dont_use marks, and the check must still reach its closing line.
kit-check-selftest:
	@mkdir -p $(ECO_DIR)
	@if python3 tests/kit/check_kit.py $(PLATFORM_DIR) --platform $(PLATFORM_DIR) \
	    > $(ECO_DIR)/kit_check_selftest.txt 2>&1; then \
	  cat $(ECO_DIR)/kit_check_selftest.txt; echo "kit check passed the unmodified kit"; exit 1; \
	fi
	@for line in '^FAIL setRC.tcl M2:' '^FAIL setRC.tcl M6:' '^FAIL rcx Metal 5:' '^FAIL rcx Metal 7:' \
	    '^FAIL ban list:' '^FAIL liberty SLVT SS:' '^kit: [0-9]+ passed, [0-9]+ failed$$'; do \
	  grep -qE "$$line" $(ECO_DIR)/kit_check_selftest.txt || \
	    { cat $(ECO_DIR)/kit_check_selftest.txt; echo "kit check selftest: no line $$line"; exit 1; }; \
	done
	@grep -c '^FAIL' $(ECO_DIR)/kit_check_selftest.txt | sed 's/^/kit check rejects the unmodified kit with failed checks: /'

$(ECO_PLATFORM)/banned_cells.txt: $(KIT_STAMP) ;
