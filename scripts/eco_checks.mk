# CHECKS OF THE ECO AGAINST THE FROZEN DESIGN
# Included by the top Makefile. The frozen design is the signed-off close stage.

ECO_NETLIST      ?= build/flow/eco.v
FROZEN_NETLIST   ?= build/flow/close.v
FROZEN_DEF       ?= build/flow/close.def
ECO_DEF          ?= build/flow/eco.def
BANNED_LIST      ?= build/eco/platform/banned_cells.txt
ECO_CHECKS_BUILD ?= build/eco/checks

.PHONY: eco-banned eco-banned-selftest frozen-diff frozen-diff-selftest

# BANNED CELLS
eco-banned: $(ECO_NETLIST) $(BANNED_LIST)
	python3 scripts/eco_banned.py $(ECO_NETLIST) $(BANNED_LIST)

# The check must report the banned cells of the frozen netlist, and must refuse an empty list.
eco-banned-selftest: $(FROZEN_NETLIST) $(BANNED_LIST)
	@mkdir -p $(ECO_CHECKS_BUILD)
	@python3 scripts/eco_banned.py $(FROZEN_NETLIST) $(BANNED_LIST) > $(ECO_CHECKS_BUILD)/banned_frozen.txt; \
	status=$$?; cat $(ECO_CHECKS_BUILD)/banned_frozen.txt; \
	if [ $$status -ne 1 ] || ! grep -qE '^FAIL [1-9][0-9]* banned instances' $(ECO_CHECKS_BUILD)/banned_frozen.txt; then \
	  echo "banned-cell check did not report the banned cells of $(FROZEN_NETLIST)"; exit 1; \
	fi
	@: > $(ECO_CHECKS_BUILD)/empty_list.txt
	@if python3 scripts/eco_banned.py $(FROZEN_NETLIST) $(ECO_CHECKS_BUILD)/empty_list.txt; then \
	  echo "banned-cell check passed with an empty list"; exit 1; \
	fi
	@echo "banned-cell check rejects the frozen netlist and an empty list"

# FROZEN LAYOUT
frozen-diff: $(FROZEN_DEF) $(ECO_DEF)
	python3 scripts/frozen_diff.py $(FROZEN_DEF) $(ECO_DEF)

# The check must pass the frozen layout against itself, and must reject a copy with one SRAM
# moved by a row, one with a VDD stripe shifted and one with a pin moved, each in its own class.
# The copies are as large as the layout, so each is deleted once its report is written.
frozen-diff-selftest: $(FROZEN_DEF)
	@mkdir -p $(ECO_CHECKS_BUILD)
	python3 scripts/frozen_diff.py $(FROZEN_DEF) $(FROZEN_DEF)
	@for test in macro:macros strap:supply pin:pins; do \
	  mode=$${test%%:*}; class=$${test##*:}; copy=$(ECO_CHECKS_BUILD)/moved_$$mode.def; \
	  python3 tests/cases/moved_macro.py $$mode $(FROZEN_DEF) $$copy || exit 1; \
	  python3 scripts/frozen_diff.py $(FROZEN_DEF) $$copy > $(ECO_CHECKS_BUILD)/moved_$$mode.txt; status=$$?; \
	  rm -f $$copy; \
	  grep -E '^(die|macros|fixed cells|pins|supply shapes|FAIL)' $(ECO_CHECKS_BUILD)/moved_$$mode.txt; \
	  if [ $$status -ne 1 ] || ! grep -qE "^$$class[^:]*: .*(1 moved|1 missing, 1 added)" $(ECO_CHECKS_BUILD)/moved_$$mode.txt; then \
	    echo "frozen-layout check did not reject the $$mode change"; exit 1; \
	  fi; \
	done
	@echo "frozen-layout check rejects a moved macro, a shifted VDD stripe and a moved pin"
