# SETUP REPAIR AT PLACEMENT
# The stock flow first repairs timing behind the clock tree. Repairing here already, on placement
# parasitics, keeps the write broadcast and the long unit-to-unit wires from reaching the tree late.
estimate_parasitics -placement
repair_timing_helper -setup
