# second timing round, on the first round's routed result with its clock slew repaired
set ::env(SDIR_ECO_INPUT) clock_slew_route.odb
set ::env(SDIR_ECO_NAME) eco_2
source $::env(SDIR_ROOT)/flow/eco.tcl
