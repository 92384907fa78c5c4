#!/usr/bin/env python3
# A netlist in which mem_arvalid comes from a flop that no reset reaches must fail
# the four-state reset simulation and name mem_arvalid. The flop toggles on every
# directory clock, so it stays unknown however long the clock runs.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

driver = re.search(r"\.A\((\\\S+ |[^()\s]+)\),\s*\.Y\(mem_arvalid\)\);", text)
if not driver:
    sys.exit("reset_xsim case: no buffer drives mem_arvalid")
text = text[:driver.start()] + ".A(case_unreset_q)," + text[driver.end(1) + 2:]

flop = (" DFFHQNx1_ASAP7_75t_L case_unreset_flop (.CLK(dir_clk),\n"
        "    .D(case_unreset_q),\n"
        "    .QN(case_unreset_q));\n")
end = text.rindex("endmodule")
text = text[:end] + flop + text[end:]
text = text.replace(" wire ", " wire case_unreset_q;\n wire ", 1)

with open(target, "w") as netlist:
    netlist.write(text)
print("mem_arvalid is driven by case_unreset_flop, which has no reset")
