include = "signoff/avellino_rfa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/avellino_rfa/base/1_2_yosys.v"
odb = "build/flow/final/avellino_rfa.odb"
gds = "build/flow/final/avellino_rfa.gds"

[[mode]]
name = "func"
sdc = ["constraints/avellino_rfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avellino_rfa_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after global placement"
