include = "signoff/pilotfish_ldpc.limits.toml"
design = "design.json"
patience = 3
# axi_clk is clk divided by 2 in the chip, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/pilotfish_ldpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pilotfish_ldpc.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"
