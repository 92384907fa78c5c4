set ::env(SDIR_ECO_NAME) clock_slew
source $::env(SDIR_ROOT)/flow/eco_route.tcl
