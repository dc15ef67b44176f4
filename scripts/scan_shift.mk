SCAN_SHIFT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

# SCAN SHIFT SIMULATION
# DEF is any placed or routed layout of the flow, such as 5_route.odb.def or 6_final.def.
DEF ?= $(FLOW_RESULTS)/3_place.odb.def
SCAN_SHIFT_DIR ?= build/scan
SCAN_SHIFT_SEED ?= 1

# A four-state simulator that compiles and runs a file list in one command can stand in for the default
# two-state build. It is the only way to see an unknown at scan_out.
SCAN_SHIFT_SIMULATOR ?=
SCAN_SHIFT_OPTIONS = --def $(DEF) --work $(SCAN_SHIFT_DIR) --seed $(SCAN_SHIFT_SEED) \
	$(if $(SCAN_SHIFT_SIMULATOR),--simulator "$(SCAN_SHIFT_SIMULATOR)")

.PHONY: scan-shift scan-shift-break

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_OPTIONS)

# The check must also fail on copies of the netlist with two chains crossed and with one scan enable tied low.
# The trace and the shift both catch the first, and only the shift catches the second.
scan-shift-break:
	mkdir -p $(SCAN_SHIFT_DIR)
	for damage in crossed enable; do \
	  if $(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_OPTIONS) --break $$damage \
	      > $(SCAN_SHIFT_DIR)/break_$$damage.txt; then \
	    echo "scan shift passed a netlist with damage $$damage"; exit 1; \
	  else grep FAIL $(SCAN_SHIFT_DIR)/break_$$damage.txt; fi; \
	done

.DEFAULT_GOAL := $(SCAN_SHIFT_DEFAULT_GOAL)
