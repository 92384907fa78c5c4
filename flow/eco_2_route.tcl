set ::env(SDIR_ECO_NAME) eco_2
source $::env(SDIR_ROOT)/flow/eco_route.tcl
