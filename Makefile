ROOT := $(abspath .)
BUILD := $(ROOT)/build
FLOW_WORK := $(BUILD)/flow
PLATFORM_COPY := $(BUILD)/platform/asap7_m7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tnm/base

# The release 1.1 ECO works on a patched copy of the sources (see RELEASE 1.1 ECO).
ECO_NAME := eco1
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests constraints tools design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/tnm.v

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

.PHONY: platform floorplan place cts route routed gds clean check-floorplan eco-check eco-report-check picture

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

# The routed 1.0 database, its netlist and constraints, without the GDS: what the 1.1 ECO starts from.
routed: $(FLOW_INPUTS)
	$(FLOW) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc

# Sign-off reads the final layout under fixed names.
gds: $(FLOW_INPUTS)
	$(FLOW) finish
	mkdir -p $(FLOW_WORK)/final
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final/tnm.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final/tnm.gds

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

# RELEASE 1.1 ECO
# The 1.0 sources stay as they are. make applies the patches in eco/ to a copy of them in the build
# folder, which is synthesized with the same script (tools/). Sign-off reads the copy through a
# design description whose paths start at the project's root.
.PHONY: eco-sources

eco-sources: $(ECO_DIR)/design.json

# The byte code that the model's tests leave beside the sources is no input: counted, it made a later
# make rebuild the copy while checks read it.
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done

$(ECO_DIR)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $< build/$(ECO_NAME)/src > $@

# The ECO starts from the final 1.0 database. Its output takes the flow's own fill, report and GDS
# steps, as 1.0 did, and then stands under fixed names in build/eco1/final.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tnm/$(ECO_NAME)
ECO_FLOW = $(FLOW) -f $(ROOT)/flow/tnm/functional_eco.mk FLOW_VARIANT=$(ECO_NAME) \
	FUNCTIONAL_ECO_EDITS=$(ECO_DIR)/edits.tcl FUNCTIONAL_ECO_PREFIX=$(ECO_NAME)
ECO_FINAL = $(ECO_DIR)/final

.PHONY: eco-route eco-final eco-gds

eco-route: routed $(ECO_DIR)/edits.tcl
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/tnm/$(ECO_NAME) $(FLOW_WORK)/reports/asap7/tnm/$(ECO_NAME)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-functional_eco

eco-gds: eco-route
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/tnm.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/tnm.gds

# CONTINUOUS INTEGRATION
# Every step stops the run on a failure. Sign-off exits 0 on PASS, OPEN and PARTIAL, so an item that
# signoff/pending lists does not stop it. From release 1.1 on the product is the ECO's layout, so the
# layout checks judge it. Each step prints its time.
CI_OUT := build/ci
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tnm/base
SIGNOFF_CORES ?= 6
, := ,
TIMED = start=$$(date +%s); $(1); status=$$?; echo "CI step $(2): $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# The layout checks below judge the release 1.1 layout unless make is given CHECKS_1.2, which
# points them at the release 1.2 layout.
CHECK_FINAL ?= $(ECO_FINAL)
CHECK_RESULTS ?= $(ECO_RESULTS)
CHECK_CONFIG ?= signoff/tnm_eco1.toml
CHECK_DIR ?= $(ECO_DIR)
CHECKS_1.2 = CHECK_FINAL=$(GRID_ECO_FINAL) CHECK_RESULTS=$(GRID_ECO_RESULTS) CHECK_CONFIG=signoff/tnm_eco2.toml \
	CHECK_DIR=$(GRID_ECO_DIR)

.PHONY: ci ci-function ci-function-1.0 ci-flow ci-layout ci-eco-checks feed-points signoff signoff-1.0 signoff-1.1 release
.PHONY: ci-beside ci-eco-checks-beside eco-signoff-layout eco-signoff-routing eco-early eco-equivalence eco-reset-check eco-scan-shift eco-views eco-floorplan

# The function checks need no layout, so they run beside the flow.
FUNCTION_CORES ?= 4

# CI's critical path is the flow, the two ECOs and sign-off's routing check, which after its
# preparation checks twelve strips of the die one after another at four threads each. Everything
# else runs beside it at a lower priority (CI_NICE), so that the critical path takes its cores first:
# among the other layout checks, the routing check's single-threaded preparation took 3.5 minutes
# instead of 40 s (ci-09).
CI_NICE = nice -n 10

ci:
	$(MAKE) --no-print-directory -j 2 ci-beside ci-layout

ci-beside:
	$(CI_NICE) $(MAKE) --no-print-directory -j 2 ci-function ci-function-1.0

# The patched model, bench, coverage and mutants, whose function release 1.2 keeps
ci-function: eco-sources
	@$(call TIMED,cd $(ECO_SRC) && $(PYTHON) -m pytest -q model,model tests of 1.1)
	@$(call TIMED,signoff run signoff/tnm_eco2.toml --only lock$(,)design$(,)bench$(,)coverage$(,)mutants -j $(FUNCTION_CORES) --out $(CI_OUT)/function,function checks of 1.2)
	@$(call TIMED,$(MAKE) --no-print-directory rate-long-groups rate-long-groups-break,long-group rate)

# The unpatched bench still passes on the 1.0 RTL.
ci-function-1.0:
	@$(call TIMED,$(PYTHON) -m pytest -q model,model tests of 1.0)
	@$(call TIMED,signoff run signoff/tnm.toml --only design$(,)bench -j 2 --out $(CI_OUT)/function-1.0,bench of 1.0)

# The 1.1 synthesis runs beside the 1.0 flow, and the 1.1 edits beside the 1.0 GDS merge.
ci-flow: eco-sources
	@$(call TIMED,$(MAKE) --no-print-directory -j 2 routed eco-synth,1.0 flow to routing and 1.1 synthesis)
	@$(call TIMED,$(MAKE) --no-print-directory -j 2 gds eco-edits,1.0 GDS and 1.1 edits)
	@$(call TIMED,$(FLOW) 2_floorplan.odb.def 3_place.odb.def && $(PYTHON) scripts/check_flow.py --logs $(FLOW_LOGS),1.0 flow settings)
	@$(call TIMED,$(MAKE) --no-print-directory grid-eco-def,ECOs to the 1.2 DEF)

# From release 1.2 on the product is the layout of the grid ECO. Its checks run side by side within
# the 15 cores: sign-off's routing check, the longest, on the DEF in a run of its own at normal
# priority (4); and under nice the GDS merge, then sign-off's other layout checks and its proof of the
# netlist (6), its early checks of the constraints and taps (2), the two-step proof against the RTL
# (4), and the simulations, floorplan and GDS checks and views (1 to 4 each, most of them short).
ci-layout: ci-flow
	$(MAKE) --no-print-directory -j 2 eco-signoff-routing ci-eco-checks-beside $(CHECKS_1.2)

ci-eco-checks-beside:
	@$(call TIMED,$(CI_NICE) $(MAKE) --no-print-directory grid-eco-merge,1.2 GDS)
	$(CI_NICE) $(MAKE) --no-print-directory -j 7 ci-eco-checks $(CHECKS_1.2)

ci-eco-checks: eco-signoff-layout eco-early eco-equivalence eco-reset-check eco-scan-shift eco-views eco-floorplan

eco-early:
	@$(call TIMED,signoff run $(CHECK_CONFIG) --early $(CHECK_FINAL)/tnm.def -j 2 --out $(CI_OUT)/early,early checks)

eco-signoff-layout:
	@$(call TIMED,signoff run $(CHECK_CONFIG) --only placement$(,)macros$(,)grid$(,)equiv$(,)frozen -j $(SIGNOFF_CORES) --out $(CI_OUT)/layout,sign-off layout checks and proof)

eco-signoff-routing:
	@$(call TIMED,signoff run $(CHECK_CONFIG) --only routing -j 4 --out $(CI_OUT)/routing,sign-off routing check)

# The routed netlist is proved through the synthesized one, and sign-off's equiv check repeats the
# second step, because a direct proof against the RTL ends without an answer.
ECO_SOURCES = $(shell test -f $(ECO_DIR)/design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

eco-equivalence: eco-sources
	@$(call TIMED,$(MAKE) --no-print-directory equivalence-layout SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SOURCES="$(ECO_SOURCES)" \
	  LAYOUT_NETLIST=$(CHECK_RESULTS)/6_final.v EQUIVALENCE_LAYOUT_DIR=$(CHECK_DIR)/equivalence,two-step proof)

# The layout's reset check starts with the clock stopped, so that the reset synchronizer's
# asynchronous assertion is checked alone, and must fail on both broken copies: a register without
# reset and a synchronizer without its preset.
eco-reset-check:
	@$(call TIMED,$(MAKE) --no-print-directory reset-check-layout reset-check-layout-break reset-check-layout-break-preset \
	  RESET_CHECK_ARGS=+stopped_clock RESET_LAYOUT_NETLIST=$(CHECK_RESULTS)/6_final.v RESET_LAYOUT_DIR=$(CHECK_DIR)/reset_check,reset check on the layout)

eco-scan-shift:
	@$(call TIMED,$(MAKE) --no-print-directory scan-shift DEF=$(CHECK_FINAL)/tnm.def SCAN_SHIFT_DIR=$(CHECK_DIR)/scan,scan shift)

eco-views:
	@$(call TIMED,$(MAKE) --no-print-directory views views-check-break VIEWS_DB=$(CHECK_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(CHECK_FINAL)/tnm.gds VIEWS_DIR=$(CHECK_DIR)/views VIEWS_WORK=$(CHECK_DIR)/views/work,views)

# The floorplan check compares the layout with the 1.0 floorplan's DEF, which is written here if the
# run has not yet written it (make signoff on a clean build folder).
eco-floorplan:
	@$(call TIMED,$(FLOW) 2_floorplan.odb.def && $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(CHECK_FINAL)/tnm.def \
	  && $(PYTHON) scripts/check_gds_layers.py $(CHECK_FINAL)/tnm.gds \
	  && $(MAKE) --no-print-directory gds-layers-check-break,floorplan and GDS layer checks)

# SIGN-OFF
# The feed points follow the grid, which the ECO leaves as it is: write them again after a change of
# the grid script.
feed-points: gds
	$(PYTHON) scripts/feed_points.py --def $(FLOW_WORK)/final/tnm.def --out signoff/tnm.power.toml

# signoff rebuilds 1.0, applies both ECOs and judges release 1.2 with the project's own checks on the
# grid ECO's layout, and then the static IR drop at TT and FF. signoff-1.1 and signoff-1.0 are the
# earlier releases' runs. SIGNOFF_FLAGS adds options to the whole run. release is the same run with
# the release bars, under which sign-off also holds the figures to runs/signoff.csv (so it cannot
# write that record itself). The ECO's design description, which sign-off reads, is written by
# eco-sources.
SIGNOFF_FLAGS ?=

signoff: grid-eco-gds eco-sources
	$(MAKE) --no-print-directory eco-floorplan eco-reset-check eco-scan-shift $(CHECKS_1.2)
	signoff run signoff/tnm_eco2.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory clock-report DEF=$(GRID_ECO_FINAL)/tnm.def SPEF=build/signoff/tnm-eco2/parasitics/SS.spef
	$(MAKE) --no-print-directory -j 2 power-corner-1.2-TT power-corner-1.2-FF

signoff-1.1: gds eco-gds eco-sources
	$(MAKE) --no-print-directory eco-floorplan eco-reset-check eco-scan-shift
	signoff run signoff/tnm_eco1.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory clock-report DEF=$(ECO_FINAL)/tnm.def SPEF=build/signoff/tnm-eco1/parasitics/SS.spef

signoff-1.0: gds
	$(FLOW) 2_floorplan.odb.def 3_place.odb.def
	$(MAKE) --no-print-directory check-floorplan
	$(PYTHON) scripts/check_gds_layers.py $(FLOW_WORK)/final/tnm.gds
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory scan-shift DEF=$(FLOW_WORK)/final/tnm.def
	signoff run signoff/tnm.toml -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory clock-report DEF=$(FLOW_WORK)/final/tnm.def SPEF=build/signoff/tnm/parasitics/SS.spef

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The workload's power and the static IR drop at that power at the slow and fast corners (sign-off's
# power and ir checks, whose whole run judges the typical corner), one corner a run, each in its own
# folder: build/power-SS and build/power-FF.
POWER_CORNERS ?= SS FF
.PHONY: power-corners
power-corners: $(addprefix power-corner-,$(POWER_CORNERS))

power-corner-%: gds
	signoff run signoff/tnm_power_$*.toml --only power$(,)ir -j 2 --out build/power-$*

# The same three corners on the release 1.1 layout, in build/power-1.1-SS, -TT and -FF. TT is the
# ECO's own configuration.
POWER_CONFIG_1.1_SS = signoff/tnm_eco1_power_SS.toml
POWER_CONFIG_1.1_TT = signoff/tnm_eco1.toml
POWER_CONFIG_1.1_FF = signoff/tnm_eco1_power_FF.toml
.PHONY: power-corners-1.1
power-corners-1.1: power-corner-1.1-SS power-corner-1.1-TT power-corner-1.1-FF

power-corner-1.1-%: gds eco-gds eco-sources
	signoff run $(POWER_CONFIG_1.1_$*) --only power$(,)ir -j 2 --out build/power-1.1-$*

# RELEASE 1.2 ECO
# Grid metal on the routed 1.1 database (flow/tnm/grid_eco.tcl), which keeps every cell. It starts
# from the 1.1 ECO's final database, whose GDS it does not need (eco-final). Its output takes the same
# fill, report and GDS steps and stands under fixed names in build/eco2/final. grid-eco-plan draws
# the metal alone and counts the signal nets it displaces.
GRID_ECO_NAME := eco2
GRID_ECO_DIR := $(BUILD)/$(GRID_ECO_NAME)
GRID_ECO_RESULTS = $(FLOW_WORK)/results/asap7/tnm/$(GRID_ECO_NAME)
GRID_ECO_FINAL = $(GRID_ECO_DIR)/final
GRID_ECO_FLOW = $(FLOW) -f $(ROOT)/flow/tnm/grid_eco.mk FLOW_VARIANT=$(GRID_ECO_NAME) \
	GRID_ECO_FEEDS=$(ROOT)/signoff/tnm.power.toml GRID_ECO_START_DEF=$(ECO_RESULTS)/6_final.def

.PHONY: grid-eco-plan grid-eco-route grid-eco-def grid-eco-gds grid-eco-merge

define GRID_ECO_START
	rm -rf $(GRID_ECO_RESULTS) $(FLOW_WORK)/logs/asap7/tnm/$(GRID_ECO_NAME) $(FLOW_WORK)/reports/asap7/tnm/$(GRID_ECO_NAME)
	mkdir -p $(GRID_ECO_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(GRID_ECO_RESULTS)/5_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(GRID_ECO_RESULTS)/5_route.sdc
endef

eco-final: eco-route
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

grid-eco-plan: eco-final
	$(GRID_ECO_START)
	$(GRID_ECO_FLOW) GRID_ECO_PLAN=1 do-grid_eco
	cat $(FLOW_WORK)/reports/asap7/tnm/$(GRID_ECO_NAME)/5_grid_eco.rpt

grid-eco-route: eco-final
	$(GRID_ECO_START)
	$(GRID_ECO_FLOW) do-grid_eco

# The DEF comes before the GDS, whose merge grid-eco-merge makes alone: CI starts sign-off's routing
# check, which reads the DEF alone, while the GDS is merged. A GDS of an earlier run is removed with
# the DEF's copy, so that the two never stand together from different runs.
define GRID_ECO_MERGE
	$(GRID_ECO_FLOW) do-gds
	cp $(GRID_ECO_RESULTS)/6_final.gds $(GRID_ECO_FINAL)/tnm.gds
endef

grid-eco-def: grid-eco-route
	$(GRID_ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(GRID_ECO_FINAL)
	rm -f $(GRID_ECO_FINAL)/tnm.gds
	cp $(GRID_ECO_RESULTS)/6_final.def $(GRID_ECO_FINAL)/tnm.def

grid-eco-gds: grid-eco-def
	$(GRID_ECO_MERGE)

grid-eco-merge:
	$(GRID_ECO_MERGE)

# The release 1.2 layout's power and IR drop at TT and FF, in build/power-1.2-TT and -FF. Its own
# configuration judges SS.
POWER_CONFIG_1.2_SS = signoff/tnm_eco2.toml
POWER_CONFIG_1.2_TT = signoff/tnm_eco2_power_TT.toml
POWER_CONFIG_1.2_FF = signoff/tnm_eco2_power_FF.toml
.PHONY: power-corners-1.2
power-corners-1.2: power-corner-1.2-TT power-corner-1.2-FF

power-corner-1.2-%:
	signoff run $(POWER_CONFIG_1.2_$*) --only power$(,)ir -j 2 --out build/power-1.2-$*
