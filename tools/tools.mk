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

# SIMULATION
# The scan shift bench runs four-state, so an unknown that reaches scan_out shows.
SCAN_SHIFT_SIMULATOR ?= $(POPPY) sim --threads 4 --build-threads 4

# SYNTHESIS
SYNTH_DIR ?= $(abspath build/synth)
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synthesis.tcl tools/eqcheck/tnm.yaml constraints/tnm_func.sdc design.json $(SYNTH_SOURCES)

.PHONY: synth synth-engines equivalence equivalence-layout equivalence-layout-direct
.PHONY: equivalence-layout-inputs equivalence-layout-break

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

# LAYOUT EQUIVALENCE
# The routed netlist is proved in two steps: the RTL against the synthesized netlist with the stage
# hints, then the synthesized netlist against the routed one, register by register. The tree builder
# copies busy clock gates, and the checker pairs such copies only with paired registers, so the direct
# proof (equivalence-layout-direct) ends without an answer.
EQUIVALENCE_LAYOUT_DIR ?= build/equivalence
LAYOUT_NETLIST ?= $(FLOW_RESULTS)/6_final.v

# Libraries of every threshold the layout uses
EQUIVALENCE_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY = $(foreach vt,RVT LVT SLVT,\
	$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(EQUIVALENCE_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(EQUIVALENCE_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQUIVALENCE_LIBERTY_DIR)/fakeram_256x128.lib $(EQUIVALENCE_LIBERTY_DIR)/fakeram7_256x32.lib
EQUIVALENCE_COMMA := ,
EQUIVALENCE_LIBERTY_LIST = $(subst ' ','$(EQUIVALENCE_COMMA) ',$(patsubst %,'%',$(strip $(EQUIVALENCE_LIBERTY))))

# Netlist without the scan_out port or cells of no function
WITHOUT_SCAN_OUT = awk -v port=scan_out ' \
	/^module / { header = 1 } \
	header { text = text $$0 "\n"; if (index($$0, ";")) { \
	  gsub("[ \t\n]*,[ \t\n]*" port "[ \t\n]*\\)", ")", text); gsub("[ \t\n]*" port "[ \t\n]*,", "", text); \
	  printf "%s", text; header = 0 }; next } \
	$$1 == "wire" && $$NF == port ";" && declared { next } \
	$$1 == "output" && $$NF == port ";" { sub("output", "wire"); declared = 1 } \
	$$1 ~ /^(TAPCELL|FILLER|DECAP)/ { skip = 1 } \
	skip { if ($$0 ~ /;[ \t]*$$/) skip = 0; next } \
	{ print }'

# The flow may be writing its netlist again, so the copy must end in endmodule.
equivalence-layout-inputs: $(SYNTH_DIR)/tnm.v
	rm -rf $(EQUIVALENCE_LAYOUT_DIR)/inputs $(EQUIVALENCE_LAYOUT_DIR)/stages
	mkdir -p $(EQUIVALENCE_LAYOUT_DIR)/inputs $(EQUIVALENCE_LAYOUT_DIR)/stages
	cp $(LAYOUT_NETLIST) $(EQUIVALENCE_LAYOUT_DIR)/inputs/6_final.v
	tail -1 $(EQUIVALENCE_LAYOUT_DIR)/inputs/6_final.v | grep -q endmodule
	$(WITHOUT_SCAN_OUT) $(EQUIVALENCE_LAYOUT_DIR)/inputs/6_final.v > $(EQUIVALENCE_LAYOUT_DIR)/inputs/routed.v
	$(WITHOUT_SCAN_OUT) $(SYNTH_DIR)/tnm.v > $(EQUIVALENCE_LAYOUT_DIR)/inputs/synthesized.v
	for stage in $(SYNTH_DIR)/stages/*.v; do \
	  $(WITHOUT_SCAN_OUT) $$stage > $(EQUIVALENCE_LAYOUT_DIR)/stages/$$(basename $$stage) || exit 1; \
	done
	cp $(SYNTH_DIR)/stages/ladder.txt $(SYNTH_DIR)/stages/hints.lec $(EQUIVALENCE_LAYOUT_DIR)/stages/
	$(GATESYN) ref --top tnm $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_LAYOUT_DIR)/inputs/tnm.found -o $(EQUIVALENCE_LAYOUT_DIR)/inputs/tnm.ref.v \
	  $(SYNTH_SOURCES) > $(EQUIVALENCE_LAYOUT_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_LAYOUT_DIR)/reference.log; exit 1; }
	for job in synthesized routed routed_direct; do \
	  sed "s|LIBERTY|$(EQUIVALENCE_LIBERTY_LIST)|" tools/eqcheck/tnm_$$job.yaml > $(EQUIVALENCE_LAYOUT_DIR)/inputs/$$job.yaml; \
	done

# Synthesized against RTL, then routed against synthesized
equivalence-layout: equivalence-layout-inputs
	cd "$$(realpath $(EQUIVALENCE_LAYOUT_DIR))" && for step in synthesized routed; do \
	  $(EQCHECK) --config inputs/$$step.yaml > $$step.txt 2>&1; status=$$?; \
	  echo "$$step: $$(grep -h Verdict $$step.txt || tail -1 $$step.txt)"; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

equivalence-layout-direct: equivalence-layout-inputs
	cd "$$(realpath $(EQUIVALENCE_LAYOUT_DIR))" && $(EQCHECK) --config inputs/routed_direct.yaml > direct.txt 2>&1; \
	  status=$$?; grep -h Verdict direct.txt || tail -3 direct.txt; exit $$status

# The proof must fail on a copy of the routed netlist in which the first AND2 of the synthesized logic
# has become an OR2, and the checker must show points that differ.
LAYOUT_BROKEN_DIR ?= $(EQUIVALENCE_LAYOUT_DIR)/broken

equivalence-layout-break:
	mkdir -p $(LAYOUT_BROKEN_DIR)
	awk '!done && $$1 ~ /^AND2x2_/ && $$2 ~ /^_[0-9]+_$$/ { sub("AND2x2", "OR2x2"); done = 1; \
	  print "changed " $$2 " to " $$1 > "/dev/stderr" } { print }' $(LAYOUT_NETLIST) > $(LAYOUT_BROKEN_DIR)/6_final.v
	if $(MAKE) --no-print-directory equivalence-layout EQUIVALENCE_LAYOUT_DIR=$(LAYOUT_BROKEN_DIR) \
	    LAYOUT_NETLIST=$(LAYOUT_BROKEN_DIR)/6_final.v; then \
	  echo "the layout proof passed a netlist with an AND2 made an OR2"; exit 1; \
	fi
	awk '/suspect:/ { print } /points that differ/ { print substr($$0, 1, 300); found = 1 } END { exit !found }' \
	  $(LAYOUT_BROKEN_DIR)/routed.txt

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
