# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only behind the clock tree. Without this repair the placed design
# missed the clock by 143 ps, mostly on the write broadcast to the far banks.
estimate_parasitics -placement
repair_timing_helper -setup
