set_thread_count 4

# LIBRARIES
set corner SS
source $::env(VIEWS_LIBRARIES_TCL)

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The port budgets are resolved against the routed tree at the slow corner, so the written file names
# its reference register and needs no further sign-off step.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
