# The workload's power and IR drop at the fast corner, for the integration notes: the configuration of
# tnm.toml with sign-off's power and ir checks at FF in place of the typical corner. make
# power-corners runs it.
include = ["signoff/tnm.toml"]
name = "tnm-power-FF"

[power]
corner = "FF"
