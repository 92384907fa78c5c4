#!/usr/bin/env python3
# A copy of the ECO netlist in which the cell that drives bank 0 way 0's check bit
# wd_in[63] takes the net of data bit wd_in[0] on its first input must fail the cone
# check and name that macro input.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

macro = re.search(r"\\core\.bank\[0\]\.pipeline\.way\[0\]\.macro\.macro \s*\((.*?)\);", text, re.S)
if not macro:
    sys.exit("eco_cone_check case: no macro of bank 0 way 0")
bus = re.search(r"\.wd_in\(\{(.*?)\}\)", macro.group(1), re.S)
if not bus:
    sys.exit("eco_cone_check case: no wd_in bus on the macro")
nets = [n.strip() for n in bus.group(1).split(",")]
check_bit, data_bit = nets[0], nets[-1]
driver = re.search(r"\n( \S+ \S+ \s*\((?:(?!\);).)*?\.Y\(" + re.escape(check_bit) + r" ?\)(?:(?!\);).)*?\);)", text, re.S)
if not driver:
    sys.exit(f"eco_cone_check case: no cell drives {check_bit}")
cell = driver.group(1)
first = re.search(r"\.(A\w*)\((\\\S+ |[^()\s]+)\)", cell)
if not first:
    sys.exit(f"eco_cone_check case: the driver of {check_bit} has no input A")
rewired = cell.replace(first.group(0), f".{first.group(1)}({data_bit} )", 1)
text = text.replace(cell, rewired, 1)
with open(target, "w") as netlist:
    netlist.write(text)
print(f"the driver of wd_in[63] ({check_bit}) reads wd_in[0] ({data_bit}) on {first.group(1)}")
