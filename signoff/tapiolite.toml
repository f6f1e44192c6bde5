include = "signoff/tapiolite.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and scan_mode are 0 in the functional mode"

# Crossings between clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["ack_level_reg", "core_reset_level_reg", "req_level_reg"]
reason = "the request, acknowledge and core reset levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_addr[*]_reg", "req_wdata[*]_reg", "req_we_reg"]
reason = "the request's address, data and write enable are held from the request until the acknowledge, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data is held in the core until the request falls, and the front end loads it only on the synchronized acknowledge"
