# FUNCTIONAL ECO
# Release 1.1 moves the routed 1.0 database to the patched logic. The start database and its SDC are
# copied into this variant's results first, and the fill and GDS steps then run on the output.
export FUNCTIONAL_ECO_PREFIX ?= eco1
export FUNCTIONAL_ECO_FILL_CELLS = $(FILL_CELLS)

# Repair margins in ps. They lie below the 1.0 layout's own slack (setup 18.7 and hold 7.1 in the
# flow's figures), so repair takes up only the paths that the ECO made, and the 1.0 paths keep theirs.
export FUNCTIONAL_ECO_SETUP_MARGIN = 10
export FUNCTIONAL_ECO_HOLD_MARGIN = 0

# Rounds of repair at most; each ends with a route and an extraction.
export FUNCTIONAL_ECO_ROUNDS = 8

.PHONY: do-functional_eco
do-functional_eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) $(dir $(lastword $(MAKEFILE_LIST)))functional_eco.tcl \
	  -metrics $(LOG_DIR)/5_functional_eco.json) 2>&1 | tee $(abspath $(LOG_DIR)/5_functional_eco.log)
	test -f $(RESULTS_DIR)/5_route.odb
