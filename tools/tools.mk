# An include must not take over the default goal of the Makefile that reads it.
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# PLACE AND ROUTE
# Options of the tree builder that stock OpenROAD lacks: a skew bound and copies of busy clock gates.
CTS_ARGS ?= -repair_clock_nets -max_skew 25 -clone_clock_gates

# SYNTHESIS
SYNTH_DIR ?= $(abspath build/synth)
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synthesis.tcl tools/eqcheck/tnm.yaml constraints/tnm_func.sdc design.json $(SYNTH_SOURCES)

.PHONY: synth synth-engines equivalence

synth: $(SYNTH_DIR)/tnm.v

$(SYNTH_DIR)/tnm.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synthesis.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	grep -h -E 'FLOW-040|SLVT share' $(SYNTH_DIR)/synthesis.log

# One netlist for each legal ENGINES, from a copy of the package in the build folder.
synth-engines: $(foreach engines,2 3 4,$(SYNTH_DIR)/engines$(engines)/tnm.v)

$(SYNTH_DIR)/engines%/tnm.v: $(SYNTH_INPUTS)
	mkdir -p $(@D)
	sed 's/DEFAULT_ENGINES = [0-9]*/DEFAULT_ENGINES = $*/' rtl/tnm_pkg.sv > $(@D)/tnm_pkg.sv
	grep -q 'DEFAULT_ENGINES = $*;' $(@D)/tnm_pkg.sv
	$(GATESYN) tools/synthesis.tcl $(@D) $(@D)/tnm_pkg.sv > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	grep -h -E 'FLOW-040|SLVT share' $(@D)/synthesis.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# synthesis folder on a copy of the netlist one level down.
EQUIVALENCE_NETLIST ?= $(SYNTH_DIR)/tnm.v

equivalence: $(SYNTH_DIR)/tnm.v $(EQUIVALENCE_NETLIST)
	cp $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/equivalence/tnm.v
	cd $(realpath $(SYNTH_DIR)) && $(EQCHECK) --config equivalence/tnm.yaml > equivalence/eqcheck.txt 2>&1; \
	  status=$$?; tail -3 equivalence/eqcheck.txt; exit $$status

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
