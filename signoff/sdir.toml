include = "signoff/sdir.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/sdir/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sdir/base/6_final.odb"
gds = "build/flow/results/asap7/sdir/base/6_final.gds"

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
