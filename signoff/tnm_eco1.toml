include = ["signoff/tnm.limits.toml", "signoff/tnm.power.toml"]
name = "tnm-eco1"
design = "build/eco1/design.json"
# The timing audit of the 524 ports had not ended after 60 minutes at patience 3 (signoff-03).
patience = 10

# Release 1.1: the patched design and the ECO on the routed 1.0 layout. A run may judge a saved
# copy of the layout: -D layout=FOLDER.
[vars]
layout = "build/eco1/final"

[files]
synth = "build/eco1/synth/tnm.v"
def = "$layout/tnm.def"
gds = "$layout/tnm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tnm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# PLATFORM
# The technology LEF is the kit's, cut to M1..M7 by the stack script.
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef",
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin; it clears and presets the two-flop synchronizer, whose output is the only reset of the logic"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer; while the chains shift, scan_en selects the scan input of every flop, so the raw reset reaches only deselected data pins"

# ECO
# The start is the final 1.0 layout. Only the cells below left it.
[frozen]
start = "build/flow/final/tnm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 ECO: the removed cells are the gates and buffers of the 1.0 logic whose loads all moved to the copied cones (the FIFO control of both engines and the N decode), so they drove nothing"
# Listed by the ECO's report, build/flow/reports/asap7/tnm/eco1/5_functional_eco.rpt (removed cell).
except = [
  "rebuffer7157", "_117378_", "_117377_", "_153834_", "_118120_", "_153678_",
  "_153690_", "_153684_", "_153683_", "_116935_", "_153682_", "_153681_",
  "_153680_", "_117365_", "_117366_", "_117364_", "_153679_", "_153689_",
  "_153688_", "_153687_", "_153686_", "_153685_", "rebuffer26078", "_160960_",
  "_121215_", "_160952_", "rebuffer10315", "_160959_", "_160958_", "_160957_",
  "_160956_", "_160955_", "_160954_", "_131120_", "_131088_", "_131087_",
  "_118406_", "_160953_", "_160940_", "_160939_", "_160938_", "_160937_",
  "_160936_",
]

# ECO SIZE
# Derived in the plan, section ECO size.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
