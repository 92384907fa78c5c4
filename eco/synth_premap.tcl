# The frozen synthesis script up to the point where it hands the logic to ABC: the
# design is written there as JSON (SDIR_PREMAP_JSON), with flip-flops mapped and
# named after their RTL registers and the rest in Yosys's own gates, and the run
# ends. scripts/eco_premap_compare.py compares the released and the patched design
# at this point. This procedure is defined before the stock script imports the Yosys
# commands, which then keeps it, as flow/synth.tcl does with dfflibmap.
proc abc {args} {
    yosys write_json $::env(SDIR_PREMAP_JSON)
    exit 0
}

source $::env(SDIR_ROOT)/flow/synth.tcl
