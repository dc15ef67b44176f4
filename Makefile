ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_WORK := $(BUILD)/flow
PLATFORM_COPY := $(BUILD)/platform/asap7_m7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tnm/base

-include tools/tools.mk
-include tools/simulation.mk
-include scripts/scan_shift.mk
-include scripts/clock_report.mk
-include scripts/views.mk

SYNTH_DIR ?= build/synth
NETLIST ?= $(SYNTH_DIR)/tnm.v
FLOW_SDC ?= $(ROOT)/constraints/tnm_func.sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# The platform sets its own list with '=', so ours goes on the command line. Options of the tree
# builder that stock OpenROAD lacks come from the tools include as CTS_ARGS.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

FLOW = $(MAKE) --no-print-directory -j 1 -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/tnm/eco.mk \
	DESIGN_CONFIG=$(ROOT)/flow/tnm/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=8 \
	TNM_NETLIST=$(abspath $(NETLIST)) TNM_SDC=$(FLOW_SDC) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(CTS_ARGS),CTS_ARGS="$(CTS_ARGS)") \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: platform floorplan place cts route routed layout-def gds-merge gds clean check-floorplan eco-check eco-report-check picture

# PLATFORM
platform: $(PLATFORM_COPY)/derived.txt

$(PLATFORM_COPY)/derived.txt: flow/platform/derive_stack.py
	$(PYTHON) flow/platform/derive_stack.py --out $(PLATFORM_COPY)

# FLOW INPUTS
# The flow's own synthesis step is bypassed: the netlist and SDC are copied in as its results.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp -p $(NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp -p $(FLOW_SDC) $@

FLOW_INPUTS = platform $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGES
floorplan: $(FLOW_INPUTS)
	$(FLOW) floorplan
	$(FLOW) 2_floorplan.odb.def

place: $(FLOW_INPUTS)
	$(FLOW) place
	$(FLOW) 2_floorplan.odb.def 3_place.odb.def

cts: $(FLOW_INPUTS)
	$(FLOW) cts
	$(FLOW) 4_cts.odb.def

route: $(FLOW_INPUTS)
	$(FLOW) route
	$(FLOW) 5_route.odb.def

# The routed database after the ECO, fill and final report, with its netlist, constraints and DEF.
routed: $(FLOW_INPUTS)
	$(FLOW) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc

# Sign-off reads the final layout under fixed names. The DEF is copied before the GDS is merged, so
# that checks of the DEF alone can start, and a GDS of an earlier run goes with the old DEF.
FINAL = $(FLOW_WORK)/final

layout-def: routed
	mkdir -p $(FINAL)
	rm -f $(FINAL)/tnm.gds
	cp $(FLOW_RESULTS)/6_final.def $(FINAL)/tnm.def

gds-merge:
	$(FLOW) finish
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL)/tnm.gds

gds: layout-def
	$(MAKE) --no-print-directory gds-merge

# CHECKS
CHECK_DEF ?= $(FLOW_RESULTS)/3_place.odb.def
FLIPPED_DEF = $(FLOW_WORK)/checks/flipped_bank.def
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --floorplan-def $(FLOW_RESULTS)/2_floorplan.odb.def \
	--platform $(PLATFORM_COPY)

# The floorplan check must also fail on a copy of the layout whose mirrored banks are turned back.
check-floorplan:
	$(CHECK_FLOORPLAN) --def $(CHECK_DEF)
	$(PYTHON) scripts/grid_share.py --def $(CHECK_DEF) --band-macro fakeram_256x128 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
	mkdir -p $(dir $(FLIPPED_DEF))
	sed '/ fakeram_256x128 /s/) FN ;/) N ;/' $(CHECK_DEF) > $(FLIPPED_DEF)
	if $(CHECK_FLOORPLAN) --def $(FLIPPED_DEF) > $(FLIPPED_DEF).txt; then \
	  echo "check_floorplan passed a layout with flipped banks"; exit 1; \
	else grep FAIL $(FLIPPED_DEF).txt; fi

# ECO REPAIR CHECK
# The ECO runs on a scratch copy of the routed layout whose hold uncertainty is 10 ps larger, which
# breaks hold at the endpoints closest to it. The check passes only if hold failed before the ECO,
# nothing fails after it and the router left no violation.
ECO_CHECK_RESULTS = $(FLOW_WORK)/results/asap7/tnm/eco_check
ECO_CHECK_REPORTS = $(FLOW_WORK)/reports/asap7/tnm/eco_check
ECO_REPORT ?= $(ECO_CHECK_REPORTS)/6_eco.rpt
ECO_REPORT_CHECK = awk ' \
	$$1 ~ /^(setup|hold|max)$$/ && NF == 5 { rows++; after += $$5; if ($$1 == "hold") failed += $$4 } \
	/^Router violations left:/ { routed = 1; left = $$4 } \
	END { if (!rows || !routed || !failed || after || left) { \
	    print "ECO check failed: " rows " rows, " failed " hold violations before, " after \
	      " violations after, router " (routed ? left : "not run"); exit 1 } \
	  print "ECO check: " failed " hold violations repaired, " after " left, " left " router violations" }'

eco-check:
	rm -rf $(ECO_CHECK_RESULTS) $(ECO_CHECK_REPORTS)
	mkdir -p $(ECO_CHECK_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_CHECK_RESULTS)/
	awk '$$1 == "set_clock_uncertainty" && $$2 == "-hold" { $$3 += 10; raised++ } { print } \
	  END { exit !raised }' $(FLOW_RESULTS)/5_route.sdc > $(ECO_CHECK_RESULTS)/5_route.sdc
	$(FLOW) FLOW_VARIANT=eco_check do-6_1_fill
	$(MAKE) --no-print-directory eco-report-check ECO_REPORT=$(ECO_CHECK_REPORTS)/6_eco.rpt

eco-report-check:
	$(ECO_REPORT_CHECK) $(ECO_REPORT)

# The GDS layer check must also fail on a layout with one M8 shape.
M8_GDS = $(FLOW_WORK)/checks/m8_shape.gds

gds-layers-check-break:
	mkdir -p $(dir $(M8_GDS))
	$(PYTHON) -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("tnm"); \
	  top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write("$(M8_GDS)")'
	if $(PYTHON) scripts/check_gds_layers.py $(M8_GDS); then \
	  echo "check_gds_layers passed a layout with an M8 shape"; exit 1; \
	fi

clean:
	rm -rf $(FLOW_WORK)/results/asap7/tnm $(FLOW_WORK)/logs/asap7/tnm \
		$(FLOW_WORK)/reports/asap7/tnm $(FLOW_WORK)/objects/asap7/tnm

# PICTURE
# Cells are drawn only at a fine resolution, so the picture is taken large and scaled down.
LAYOUT_DEF ?= $(FLOW_RESULTS)/3_place.odb.def
LAYOUT_FULL = $(FLOW_WORK)/pictures/layout_full.png

picture:
	mkdir -p $(dir $(LAYOUT_FULL))
	QT_QPA_PLATFORM=offscreen PLATFORM_COPY=$(PLATFORM_COPY) LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) \
	  LAYOUT_IMAGE=$(LAYOUT_FULL) openroad -exit -no_init flow/tnm/picture.tcl
	convert $(LAYOUT_FULL) -resize 900x -colors 64 doc/layout.png

# CONTINUOUS INTEGRATION
# Every step stops the run on a failure. Sign-off exits 0 on PASS, OPEN and PARTIAL, so an item that
# signoff/pending lists does not stop it. Each step prints its time.
CI_OUT := build/ci
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tnm/base
SIGNOFF_CORES ?= 6
, := ,
TIMED = start=$$(date +%s); $(1); status=$$?; echo "CI step $(2): $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: ci ci-beside ci-function ci-flow ci-layout ci-checks-beside ci-checks signoff-layout signoff-routing
.PHONY: signoff-early layout-equivalence layout-reset-check layout-scan-shift layout-views layout-floorplan
.PHONY: flow-check flow-check-break signoff release power-corners feed-points

# The function checks need no layout, so they run beside the flow.
FUNCTION_CORES ?= 4

# CI's critical path is the flow and sign-off's routing check, which after its preparation checks
# twelve strips of the die one after another at four threads each. Everything else runs beside it at
# a lower priority (CI_NICE), so that the critical path takes its cores first: among the other layout
# checks, the routing check's single-threaded preparation took 3.5 minutes instead of 40 s (ci-09).
CI_NICE = nice -n 10

ci:
	$(MAKE) --no-print-directory -j 2 ci-beside ci-layout

ci-beside:
	$(CI_NICE) $(MAKE) --no-print-directory ci-function

# The model, bench, coverage and mutants, and the long-group rate bench with its two faulty runs
ci-function:
	@$(call TIMED,$(PYTHON) -m pytest -q model,model tests)
	@$(call TIMED,signoff run signoff/tnm.toml --only lock$(,)design$(,)bench$(,)coverage$(,)mutants -j $(FUNCTION_CORES) --out $(CI_OUT)/function,function checks)
	@$(call TIMED,$(MAKE) --no-print-directory rate-long-groups rate-long-groups-break,long-group rate)

# The flow's own figures of the delivered layout: router violations, antenna nets, and the setup and
# hold slack of the final report, which follows the ECO. A miss fails unless signoff/pending lists it.
flow-check:
	$(PYTHON) scripts/check_flow.py --logs $(FLOW_LOGS)

# The check must fail on a copy of the final report's figures with a negative hold slack, and on one
# that lacks the setup slack.
FLOW_CHECK_BROKEN = $(FLOW_WORK)/checks/flow_logs

flow-check-break:
	rm -rf $(FLOW_CHECK_BROKEN)
	mkdir -p $(FLOW_CHECK_BROKEN)/hold $(FLOW_CHECK_BROKEN)/unread
	cp $(FLOW_LOGS)/5_2_route.json $(FLOW_CHECK_BROKEN)/hold/
	cp $(FLOW_LOGS)/5_2_route.json $(FLOW_CHECK_BROKEN)/unread/
	$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1])); \
	  json.dump(dict(figures, finish__timing__hold__ws=-1.5), open(sys.argv[2], "w")); \
	  del figures["finish__timing__setup__ws"]; json.dump(figures, open(sys.argv[3], "w"))' \
	  $(FLOW_LOGS)/6_report.json $(FLOW_CHECK_BROKEN)/hold/6_report.json $(FLOW_CHECK_BROKEN)/unread/6_report.json
	@status=0; for broken in hold unread; do \
	  if $(PYTHON) scripts/check_flow.py --logs $(FLOW_CHECK_BROKEN)/$$broken > $(FLOW_CHECK_BROKEN)/$$broken.txt; then \
	    echo "check_flow passed a copy with $$broken broken"; status=1; \
	  else grep -h "^FAIL" $(FLOW_CHECK_BROKEN)/$$broken.txt; fi; \
	done; exit $$status

ci-flow:
	@$(call TIMED,$(MAKE) --no-print-directory layout-def,flow to the final DEF)
	@$(call TIMED,$(FLOW) 2_floorplan.odb.def 3_place.odb.def && $(MAKE) --no-print-directory flow-check flow-check-break,flow settings and figures)

# The layout's checks run side by side within the 15 cores: sign-off's routing check, the longest, on
# the DEF in a run of its own at normal priority (4); and under nice the GDS merge, then sign-off's
# other layout checks and its proof of the netlist (6), its early checks of the constraints and taps
# (2), the two-step proof against the RTL (4), and the simulations, floorplan and GDS checks and views
# (1 to 4 each, most of them short).
ci-layout: ci-flow
	$(MAKE) --no-print-directory -j 2 signoff-routing ci-checks-beside

ci-checks-beside:
	@$(call TIMED,$(CI_NICE) $(MAKE) --no-print-directory gds-merge,GDS merge)
	$(CI_NICE) $(MAKE) --no-print-directory -j 7 ci-checks

ci-checks: signoff-layout signoff-early layout-equivalence layout-reset-check layout-scan-shift layout-views layout-floorplan

signoff-early:
	@$(call TIMED,signoff run signoff/tnm.toml --early $(FINAL)/tnm.def -j 2 --out $(CI_OUT)/early,early checks)

signoff-layout:
	@$(call TIMED,signoff run signoff/tnm.toml --only placement$(,)macros$(,)grid$(,)equiv -j $(SIGNOFF_CORES) --out $(CI_OUT)/layout,sign-off layout checks and proof)

signoff-routing:
	@$(call TIMED,signoff run signoff/tnm.toml --only routing -j 4 --out $(CI_OUT)/routing,sign-off routing check)

# The routed netlist is proved through the synthesized one, and sign-off's equiv check repeats the
# second step, because a direct proof against the RTL ends without an answer.
layout-equivalence:
	@$(call TIMED,$(MAKE) --no-print-directory equivalence-layout,two-step proof)

# The layout's reset check starts with the clock stopped, so that the reset synchronizer's
# asynchronous assertion is checked alone, and must fail on both broken copies: a register without
# reset and a synchronizer without its preset.
layout-reset-check:
	@$(call TIMED,$(MAKE) --no-print-directory reset-check-layout reset-check-layout-break reset-check-layout-break-preset \
	  RESET_CHECK_ARGS=+stopped_clock,reset check on the layout)

layout-scan-shift:
	@$(call TIMED,$(MAKE) --no-print-directory scan-shift DEF=$(FINAL)/tnm.def,scan shift)

layout-views:
	@$(call TIMED,$(MAKE) --no-print-directory views views-check-break,views)

# The floorplan check compares the layout with the floorplan's DEF, which is written here if the run
# has not yet written it (make signoff on a clean build folder).
layout-floorplan:
	@$(call TIMED,$(FLOW) 2_floorplan.odb.def && $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL)/tnm.def \
	  && $(PYTHON) scripts/check_gds_layers.py $(FINAL)/tnm.gds \
	  && $(MAKE) --no-print-directory gds-layers-check-break,floorplan and GDS layer checks)

# SIGN-OFF
# The feed points follow the grid: write them again after a change of the grid script.
feed-points: gds
	$(PYTHON) scripts/feed_points.py --def $(FINAL)/tnm.def --out signoff/tnm.power.toml

# signoff builds the layout and judges it with the project's own checks and sign-off's whole run (IR
# at SS), then sign-off's power and ir checks at TT and FF. SIGNOFF_FLAGS adds options to the whole
# run: --record renews runs/signoff.csv after a change that moves the figures. release is the same
# run with the release bars, under which sign-off also holds the figures to runs/signoff.csv (so it
# cannot write that record itself).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff: gds
	$(MAKE) --no-print-directory flow-check layout-floorplan layout-reset-check layout-scan-shift
	signoff run signoff/tnm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory clock-report DEF=$(FINAL)/tnm.def SPEF=build/signoff/tnm/parasitics/SS.spef
	$(MAKE) --no-print-directory -j 2 power-corners

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The workload's power and the static IR drop at TT and FF (sign-off's power and ir checks, whose whole
# run judges SS), one corner a run, each in its own folder: build/power-TT and build/power-FF.
POWER_CORNERS ?= TT FF
power-corners: $(addprefix power-corner-,$(POWER_CORNERS))

power-corner-%: gds
	signoff run signoff/tnm_power_$*.toml --only power$(,)ir -j 2 --out build/power-$*
