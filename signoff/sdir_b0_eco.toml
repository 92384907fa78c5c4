include = "signoff/sdir.limits.toml"
design = "eco/sdir_b0_eco.json"
name = "sdir_b0_eco"
# The RTL comparison's random runs take about 45 minutes here (2,513 s in run
# 34), as B0's did (3,129 s), so the time-outs get the margin that the ECO's
# first runs had.
patience = 3

# the agent-enable ECO on B0's routed database

[vars]
layout = "build/flow_b0_eco/final"

# Equivalence's reference is an incremental synthesis of the patched copy (make
# eco-synth-reuse): the patched RTL through the frozen synthesis, with the
# released synthesis's gates on every compare point and named net whose logic the
# patch keeps, as the comparison of the two designs before mapping shows. Against
# the full synthesis (build/eco/synth/results/asap7/sdir/base/1_2_yosys.v), whose
# ECC parity trees differ in structure from the released ones that the edited
# netlist keeps, 96 ECC points stayed undecided at patience 10 (run 34).
[files]
synth = "build/eco/synth/sdir_reuse.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdir_shift.sdc"]

# scan chain ends in functional operation, where they carry no data: the ring chain
# at the ring port's budget, the directory chains at half a directory cycle
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their muxes and the chains are put in after synthesis, and the clock gates that synthesis infers get scan_en on their test enable then"

# crossings between ring_clk and dir_clk
[[crossing]]
scheme = "synchroniser"
from = ["regs.access_acknowledge", "regs.directory_ready", "ring_node.access_request"]
reason = "the four-phase handshake's request and acknowledge and the directory-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.access_error", "regs.access_read_data"]
to = ["ring_node.response_data", "ring_node.response_error"]
reason = "held in the directory domain from the acknowledge until the request falls, and taken in the ring domain when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["ring_node.access_address", "ring_node.access_data", "ring_node.access_write"]
reason = "held in the ring domain while the request is high, and taken in the directory domain when the synchronized request rises"

# resets
[[crossing]]
scheme = "reset"
from = ["dir_rst_n"]
to = ["dir_reset_sync.first_stage", "dir_reset_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the directory domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.first_stage", "ring_reset_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the ring domain's reset synchronizer"

# outputs that carry a fixed value
[[allow]]
what = "constant_output"
names = ["host_txrspflit[0]", "host_txrspflit[1]", "host_txrspflit[2]", "host_txrspflit[3]", "host_txrspflit[4]", "host_txrspflit[30]"]
reason = "the response opcode is always SnpResp (0x01), and PassDirty is always 0 because dirty data goes to the host in the cluster's own SnpRespData"

[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_arlen", "mem_arsize", "mem_arburst", "mem_arid[5]"]
reason = "a fill is one aligned 64-byte INCR burst of four 16-byte beats, and its ID is the PFT entry number, below 32"

[[allow]]
what = "constant_output"
names = ["mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awid", "mem_awlen", "mem_awsize", "mem_awburst"]
reason = "a spill is one aligned 16-byte beat with ID 0"

[[allow]]
what = "unread_input"
names = ["mem_bid"]
reason = "every spill write uses ID 0, so the response ID carries nothing"

# B0 outline: A0's height, and 6% of A0's die width (13.119 um) given to the east
[[goal]]
figure = "die_width_um"
min = 205.52
max = 205.53

[[goal]]
figure = "die_height_um"
min = 157.67
max = 157.69

[[goal]]
figure = "core_width_um"
min = 201.20
max = 201.21

[[goal]]
figure = "core_height_um"
min = 153.35
max = 153.37

# against B0's routed database
[frozen]
start = "build/flow_b0/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*agent_enable*", "*agent_hold*", "*agent_sample*", "*agent_wait*", "core.bank*.pipeline.tracker_alloc_targets*", "core.bank*.pipeline.r_targets*"]
reason = "the ECO adds the enable copies, the write-response wait and their logic, whose flops are new sinks of the tree, and each bank's r_targets register takes the name that the patched synthesis gives it, in place of its released port name, so that equivalence pairs it"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

# The edit's 305 cells, the 16 buffers at the ends of the scan runs and the 64
# r_targets registers under their new names, and at most 200 buffers of the
# design, setup and hold repair on the new nets. The renamed registers count as
# removed too.
[[goal]]
figure = "cells_added"
min = 383
max = 583

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "nets_rerouted"
