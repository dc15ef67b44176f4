# The workload's power and IR drop at the fast corner. make signoff runs its power and ir checks
# alone.
include = ["signoff/tnm_layout.toml"]

[power]
corner = "FF"
