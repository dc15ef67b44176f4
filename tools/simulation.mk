SIMULATION_DEFAULT_GOAL := $(.DEFAULT_GOAL)

POPPY ?= poppy

# FOUR-STATE RESET CHECK
# The file list is the RTL of design.json, the project's own cell and SRAM models, and the check's bench.
RESET_CHECK_DIR ?= build/bench/reset_check
RESET_CHECK_SEED ?= 1
RESET_CHECK_ARGS ?=

.PHONY: reset-check

reset-check:
	mkdir -p $(RESET_CHECK_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(RESET_CHECK_DIR)/files.f
	ls tb/models/*.sv >> $(RESET_CHECK_DIR)/files.f
	echo tb/tnm_reset_check_tb.sv >> $(RESET_CHECK_DIR)/files.f
	$(POPPY) sim -f $(RESET_CHECK_DIR)/files.f --top tnm_reset_check_tb --seed $(RESET_CHECK_SEED) $(RESET_CHECK_ARGS) \
	  > $(RESET_CHECK_DIR)/poppy.log 2>&1 || { tail -20 $(RESET_CHECK_DIR)/poppy.log; exit 1; }
	grep -h "RESET CHECK" $(RESET_CHECK_DIR)/poppy.log

.DEFAULT_GOAL := $(SIMULATION_DEFAULT_GOAL)
