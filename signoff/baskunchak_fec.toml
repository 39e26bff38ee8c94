include = "signoff/baskunchak_fec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/baskunchak_fec.v"
def = "build/final/baskunchak_fec.def"
gds = "build/final/baskunchak_fec.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement"

# PORTS
# Budgets of the specification that the locked limits leave out: the driver and load of every
# port, the record ready input, the scan ports (a fifth of their chain's clock), and the port
# budgets in shift mode, the same as in functional mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_ready"
input_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "pay_*"
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
