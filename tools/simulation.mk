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

# FOUR-STATE RESET CHECK ON A LAYOUT
# The same bench on a routed netlist, with the kit's cell models and the project's SRAM models.
RESET_LAYOUT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
RESET_LAYOUT_DIR ?= build/bench/reset_check_layout
RESET_LAYOUT_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_LAYOUT_GROUPS = AO OA INVBUF SIMPLE SEQ

.PHONY: reset-check-layout reset-check-layout-break

# The kit ships RVT models only, so the L and SL copies are renamed in the build folder.
# The SRAM models are taken from tb/models without the file of kit cells, which would clash with the kit's.
reset-check-layout:
	test -f $(RESET_LAYOUT_NETLIST) || { echo "no netlist at $(RESET_LAYOUT_NETLIST)"; exit 1; }
	tail -1 $(RESET_LAYOUT_NETLIST) | grep -q endmodule || { echo "$(RESET_LAYOUT_NETLIST) does not end in endmodule"; exit 1; }
	rm -rf $(RESET_LAYOUT_DIR)/models
	mkdir -p $(RESET_LAYOUT_DIR)/models
	: > $(RESET_LAYOUT_DIR)/files.f
	for group in $(RESET_LAYOUT_GROUPS); do \
	  model=$$(ls $(RESET_LAYOUT_KIT)/asap7sc7p5t_$${group}_RVT_*.v) || exit 1; \
	  echo $$model >> $(RESET_LAYOUT_DIR)/files.f; \
	  for vt in L SL; do \
	    copy=$(RESET_LAYOUT_DIR)/models/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $(RESET_LAYOUT_DIR)/files.f; \
	  done; \
	done
	grep -L _ASAP7_75t_ tb/models/*.sv >> $(RESET_LAYOUT_DIR)/files.f
	echo $(RESET_LAYOUT_NETLIST) >> $(RESET_LAYOUT_DIR)/files.f
	echo tb/tnm_reset_check_tb.sv >> $(RESET_LAYOUT_DIR)/files.f
	$(POPPY) sim -f $(RESET_LAYOUT_DIR)/files.f --top tnm_reset_check_tb --seed $(RESET_CHECK_SEED) \
	  --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps $(RESET_CHECK_ARGS) \
	  > $(RESET_LAYOUT_DIR)/poppy.log 2>&1 || { tail -20 $(RESET_LAYOUT_DIR)/poppy.log; exit 1; }
	grep -h "RESET CHECK" $(RESET_LAYOUT_DIR)/poppy.log
	grep -q "^RESET CHECK PASS" $(RESET_LAYOUT_DIR)/poppy.log

# The broken copy takes the D input of the result_tlast register from its own output, so neither the
# reset nor a load reaches it and it keeps its unknown start value. The target passes only if the check
# fails on that output.
RESET_BREAK_REGISTER ?= u_result.result_tlast$$_SDFFE_PP0P_
RESET_BREAK_EDIT = python3 -c 'import re, sys; \
	text = open(sys.argv[1]).read(); \
	cell = re.search(r"\n \S+ \\" + re.escape(sys.argv[2]) + r" +\([^;]*\);", text) or sys.exit("no register " + sys.argv[2]); \
	output = re.search(r"\.QN\(([^()]*)\)", cell[0])[1]; \
	broken = re.sub(r"\.D\([^()]*\)", ".D(" + output + ")", cell[0]); \
	open(sys.argv[3], "w").write(text[:cell.start()] + broken + text[cell.end():]); \
	print("D of", sys.argv[2], "taken from its own output", output)'

reset-check-layout-break:
	mkdir -p $(RESET_LAYOUT_DIR)/broken
	$(RESET_BREAK_EDIT) $(RESET_LAYOUT_NETLIST) '$(RESET_BREAK_REGISTER)' $(RESET_LAYOUT_DIR)/broken/tnm.v
	if $(MAKE) --no-print-directory reset-check-layout RESET_LAYOUT_NETLIST=$(RESET_LAYOUT_DIR)/broken/tnm.v \
	    RESET_LAYOUT_DIR=$(RESET_LAYOUT_DIR)/broken > $(RESET_LAYOUT_DIR)/broken/check.txt 2>&1; then \
	  echo "the reset check passed a netlist in which" '$(RESET_BREAK_REGISTER)' "has no reset"; exit 1; \
	else grep -h -E "^at |RESET CHECK FAIL" $(RESET_LAYOUT_DIR)/broken/check.txt; fi

# The second broken copy ties the preset of the reset synchronizer's second stage off, so that rst_n
# reaches the logic only through clock edges. With +stopped_clock in RESET_CHECK_ARGS the check must
# fail on it; with the clock running from the start it passes, as the synchronous path hides it.
RESET_PRESET_REGISTER ?= u_reset_sync.u_second
RESET_PRESET_EDIT = python3 -c 'import re, sys; \
	text = open(sys.argv[1]).read(); \
	cell = re.search(r"\n \S+ \\" + re.escape(sys.argv[2]) + r" +\([^;]*\);", text) or sys.exit("no register " + sys.argv[2]); \
	re.search(r"\.SETN\([^()]*\)", cell[0]) or sys.exit("no SETN pin on " + sys.argv[2]); \
	broken = re.sub(r"\.SETN\([^()]*\)", ".SETN(1\x27b1)", cell[0]); \
	open(sys.argv[3], "w").write(text[:cell.start()] + broken + text[cell.end():]); \
	print("SETN of", sys.argv[2], "tied high")'

.PHONY: reset-check-layout-break-preset

reset-check-layout-break-preset:
	mkdir -p $(RESET_LAYOUT_DIR)/broken_preset
	$(RESET_PRESET_EDIT) $(RESET_LAYOUT_NETLIST) '$(RESET_PRESET_REGISTER)' $(RESET_LAYOUT_DIR)/broken_preset/tnm.v
	if $(MAKE) --no-print-directory reset-check-layout RESET_LAYOUT_NETLIST=$(RESET_LAYOUT_DIR)/broken_preset/tnm.v \
	    RESET_LAYOUT_DIR=$(RESET_LAYOUT_DIR)/broken_preset > $(RESET_LAYOUT_DIR)/broken_preset/check.txt 2>&1; then \
	  echo "the reset check passed a netlist in which" '$(RESET_PRESET_REGISTER)' "has no preset"; exit 1; \
	else grep -h -E "^at |RESET CHECK FAIL" $(RESET_LAYOUT_DIR)/broken_preset/check.txt; fi

# BENCH RUNS
# Every plusarg line of design.json, one simulation each, on the RTL of RTL_DIR.
BENCH_DIR ?= build/bench/runs
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
RTL_DIR ?= rtl

.PHONY: bench-runs

bench-runs:
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))' \
	  | sed 's|^rtl/|$(RTL_DIR)/|' > $(BENCH_DIR)/files.f
	ls tb/models/*.sv >> $(BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> $(BENCH_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/plusargs.txt
	@status=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d '+' | tr ' =' '__'); \
	  $(POPPY) sim -f $(BENCH_DIR)/files.f --top tnm_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) $$arguments > $(BENCH_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log; then \
	    echo "PASS $$arguments"; \
	  else \
	    echo "FAIL $$arguments (exit $$code)"; grep -h "BENCH FAIL" $(BENCH_DIR)/$$name.log; status=1; \
	  fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	exit $$status

# LONG GROUP INGEST RATE
# One run of 16 groups of 256 rows at N = 0, each group in a partition of its own.
RATE_DIR ?= build/rate
RATE_SEED ?= 1
RATE_ARGS ?=

.PHONY: rate-long-groups rate-long-groups-break

rate-long-groups:
	mkdir -p $(RATE_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(RATE_DIR)/files.f
	ls tb/models/*.sv >> $(RATE_DIR)/files.f
	echo tb/tnm_long_group_rate_tb.sv >> $(RATE_DIR)/files.f
	$(POPPY) sim -f $(RATE_DIR)/files.f --top tnm_long_group_rate_tb --seed $(RATE_SEED) --threads 4 \
	  --build-threads 4 $(RATE_ARGS) > $(RATE_DIR)/poppy.log 2>&1 || { tail -20 $(RATE_DIR)/poppy.log; exit 1; }
	grep -h -E "^(FIGURE long_group|RATE)" $(RATE_DIR)/poppy.log
	grep -q "^RATE PASS" $(RATE_DIR)/poppy.log

# The bench must fail on a run that lacks the last row of one group and on one whose two rows of
# equal key are swapped. Each fault runs in its own folder under RATE_DIR.
RATE_FAULTS = missing order

rate-long-groups-break:
	mkdir -p $(RATE_DIR)
	@status=0; \
	for fault in $(RATE_FAULTS); do \
	  if $(MAKE) --no-print-directory rate-long-groups RATE_DIR=$(RATE_DIR)/$$fault RATE_ARGS=+fault=$$fault \
	      > $(RATE_DIR)/$$fault.txt 2>&1; then \
	    echo "the rate bench passed a run with fault $$fault"; status=1; \
	  else grep -h "^RATE FAIL" $(RATE_DIR)/$$fault/poppy.log || status=1; fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(SIMULATION_DEFAULT_GOAL)
