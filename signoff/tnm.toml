# The static drop is judged at the slow corner, where the supply current is the highest. make signoff
# also runs the power and ir checks at TT and FF (tnm_power_TT.toml and tnm_power_FF.toml).
include = ["signoff/tnm_layout.toml"]

[power]
corner = "SS"
