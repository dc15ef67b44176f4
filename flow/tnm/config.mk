TNM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TNM_FLOW := $(TNM_ROOT)/flow/tnm

# DESIGN
export DESIGN_NAME = tnm
export DESIGN_NICKNAME = tnm
export PLATFORM = asap7
export PLATFORM_DIR = $(TNM_ROOT)/build/platform/asap7_m7
export SYNTH_NETLIST_FILES = $(TNM_NETLIST)
export SDC_FILE = $(TNM_SDC)

# LIBRARIES
# The SRAMs have one view, which both corners read.
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TNM_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TNM_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TNM_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TNM_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TNM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TNM_FLOW)/pdn_straps.tcl
export TNM_FLOW_DIR = $(TNM_FLOW)
export TNM_FEED_POINTS = $(TNM_ROOT)/signoff/tnm.power.toml

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TNM_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TNM_FLOW)/place_repair.tcl
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(TNM_FLOW)/cts_setup.tcl
export POST_CTS_TCL = $(TNM_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7

# ECO
# The ECO repairs what the routed layout still misses, inside the fill step, which clears the repair
# margins and the fill list. It gets them under names of its own.
export POST_DENSITY_FILL_TCL = $(TNM_FLOW)/eco.tcl
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)
