#!/usr/bin/env python3
# A copy of the patched design before mapping in which the first XOR gate on the way
# from the named compare point (an ECC check bit) becomes an XNOR: the comparison
# must then list that point as changed, so that it takes the patched synthesis's gates.
import json
import sys

source, target, point = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)
cells = design["modules"]["sdir"]["cells"]
name, pin = point.rsplit("/", 1)
bit_index = 0
if pin.endswith("]"):
    pin, bit_index = pin[:-1].split("[")
    bit_index = int(bit_index)
if name not in cells:
    sys.exit(f"eco_premap case: no cell {name}")
driver = {}
for cell_name, cell in cells.items():
    for p, bits in cell["connections"].items():
        if cell["port_directions"].get(p) == "output":
            for b in bits:
                driver[b] = cell_name
queue = [cells[name]["connections"][pin][bit_index]]
seen = set()
while queue:
    bit = queue.pop(0)
    if isinstance(bit, str) or bit in seen or bit not in driver:
        continue
    seen.add(bit)
    cell = cells[driver[bit]]
    if cell["type"] == "$_XOR_":
        cell["type"] = "$_XNOR_"
        print(f"eco_premap case: {driver[bit]} is now an XNOR")
        break
    if cell["type"].startswith("$_"):
        queue.extend(b for p, bits in cell["connections"].items()
                     if cell["port_directions"].get(p) != "output" for b in bits)
else:
    sys.exit(f"eco_premap case: no XOR gate in the cone of {point}")
with open(target, "w") as handle:
    json.dump(design, handle)
