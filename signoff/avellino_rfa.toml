include = ["signoff/avellino_rfa.limits.toml", "signoff/avellino_rfa.power.toml"]
power.from_ns = "workload_start_ns"
power.to_ns = "workload_end_ns"
design = "design.json"

# The layout under judgement, the ECO round's (make eco); -D layout=... -D stream=... judge another
# database and GDS while working
[vars]
layout = "build/flow/eco/final/avellino_rfa.odb"
stream = "build/flow/eco/final/avellino_rfa.gds"

[files]
synth = "build/flow/results/asap7/avellino_rfa/base/1_2_yosys.v"
odb = "$layout"
gds = "$stream"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside reset pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_slave.request_valid", "u_regs.u_config.response_valid", "u_core_reset.reset"]
reason = "four-phase request and acknowledge of register accesses, and the core reset status seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_slave.request_address", "u_regs.u_apb_slave.request_write", "u_regs.u_apb_slave.request_data"]
reason = "held stable from before the request rises until the acknowledge is seen, and read only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.response_data", "u_regs.u_config.response_error"]
reason = "held stable while the acknowledge is high, and read only under the synchronized acknowledge"

# Hand-off views committed for integration (make handoff), held to the ones that make eco builds
[[rebuilt]]
committed = "views/avellino_rfa.lef"
built = "build/flow/eco/final/avellino_rfa.lef"

[[rebuilt]]
committed = "views/avellino_rfa_*.lib"
built = "build/flow/eco/final/avellino_rfa_*.lib"
