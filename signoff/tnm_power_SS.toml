# The workload's power and IR drop at the slow corner, for the integration notes: the configuration of
# tnm.toml with sign-off's power and ir checks at SS in place of the typical corner. make
# power-corners runs it.
include = ["signoff/tnm.toml"]
name = "tnm-power-SS"

[power]
corner = "SS"
