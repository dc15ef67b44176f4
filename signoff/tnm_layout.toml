include = ["signoff/tnm.limits.toml", "signoff/tnm.power.toml"]
name = "tnm"
design = "design.json"
# The timing audit of the 524 ports had not ended after 60 minutes at patience 3 (signoff-03).
patience = 10

# Each configuration of the block includes this file and names the corner of its power and ir checks.
# A run may judge a saved copy of the layout: -D layout=FOLDER.
[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/tnm.v"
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
