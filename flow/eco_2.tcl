# second timing round, on the first round's routed result
set ::env(SDIR_ECO_INPUT) eco_route.odb
set ::env(SDIR_ECO_NAME) eco_2
source $::env(SDIR_ROOT)/flow/eco.tcl
