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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_input.u_fifo.write_gray", "u_lane_input.hold_request", "u_lane_input.hold_acknowledge", "u_ring_node.request", "u_ring_node.u_core_side.acknowledge", "u_ring_node.u_core_side.ready"]
reason = "Gray write pointer of the lane FIFO; request and acknowledge of the FIFO's core reset handshake; request, acknowledge and ready of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta"]
reason = "raw core reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["u_lane_reset.meta"]
reason = "raw lane reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.meta"]
reason = "raw ring reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_lane_reset.sync"]
reason = "the lane's synchronized reset, seen by the core domain through a two-flop synchronizer to hold the FIFO read pointer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_input.u_fifo.entries"]
to = ["u_lane_input.u_fifo.read_word"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_ring_node.u_core_side.reg_write", "u_ring_node.u_core_side.reg_addr", "u_ring_node.u_core_side.reg_wdata"]
reason = "request fields held by the ring side from before the request rises until the acknowledge returns, taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_side.response_data", "u_ring_node.u_core_side.response_error"]
to = ["u_ring_node.response_value", "u_ring_node.response_type"]
reason = "response held by the core side until the request falls, taken when the synchronized acknowledge is seen"

# POWER GOAL
# Block power at the workload, the specification's target since release 1.1, also for this grade
[[goal]]
figure = "power_mw"
max = 48

# POWER
# Bumps on a 40 um checkerboard over the block, each feeding its M9 strap at three points across
# its pad (doc/plan.rst, Power feed), laid on this level's outline by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 36.998, 14.0], ["M9", 36.998, 20.0], ["M9", 36.998, 26.0], ["M9", 36.998, 54.0], ["M9", 36.998, 60.0], ["M9", 36.998, 66.0], ["M9", 36.998, 94.0], ["M9", 36.998, 100.0], ["M9", 36.998, 106.0], ["M9", 36.998, 134.0], ["M9", 36.998, 140.0], ["M9", 36.998, 146.0], ["M9", 36.998, 174.0], ["M9", 36.998, 180.0], ["M9", 36.998, 186.0], ["M9", 76.998, 14.0], ["M9", 76.998, 20.0], ["M9", 76.998, 26.0], ["M9", 76.998, 54.0], ["M9", 76.998, 60.0], ["M9", 76.998, 66.0], ["M9", 76.998, 94.0], ["M9", 76.998, 100.0], ["M9", 76.998, 106.0], ["M9", 76.998, 134.0], ["M9", 76.998, 140.0], ["M9", 76.998, 146.0], ["M9", 76.998, 174.0], ["M9", 76.998, 180.0], ["M9", 76.998, 186.0], ["M9", 116.998, 14.0], ["M9", 116.998, 20.0], ["M9", 116.998, 26.0], ["M9", 116.998, 54.0], ["M9", 116.998, 60.0], ["M9", 116.998, 66.0], ["M9", 116.998, 94.0], ["M9", 116.998, 100.0], ["M9", 116.998, 106.0], ["M9", 116.998, 134.0], ["M9", 116.998, 140.0], ["M9", 116.998, 146.0], ["M9", 116.998, 174.0], ["M9", 116.998, 180.0], ["M9", 116.998, 186.0], ["M9", 156.998, 14.0], ["M9", 156.998, 20.0], ["M9", 156.998, 26.0], ["M9", 156.998, 54.0], ["M9", 156.998, 60.0], ["M9", 156.998, 66.0], ["M9", 156.998, 94.0], ["M9", 156.998, 100.0], ["M9", 156.998, 106.0], ["M9", 156.998, 134.0], ["M9", 156.998, 140.0], ["M9", 156.998, 146.0], ["M9", 156.998, 174.0], ["M9", 156.998, 180.0], ["M9", 156.998, 186.0], ["M9", 196.998, 14.0], ["M9", 196.998, 20.0], ["M9", 196.998, 26.0], ["M9", 196.998, 54.0], ["M9", 196.998, 60.0], ["M9", 196.998, 66.0], ["M9", 196.998, 94.0], ["M9", 196.998, 100.0], ["M9", 196.998, 106.0], ["M9", 196.998, 134.0], ["M9", 196.998, 140.0], ["M9", 196.998, 146.0], ["M9", 196.998, 174.0], ["M9", 196.998, 180.0], ["M9", 196.998, 186.0], ["M9", 236.998, 14.0], ["M9", 236.998, 20.0], ["M9", 236.998, 26.0], ["M9", 236.998, 54.0], ["M9", 236.998, 60.0], ["M9", 236.998, 66.0], ["M9", 236.998, 94.0], ["M9", 236.998, 100.0], ["M9", 236.998, 106.0], ["M9", 236.998, 134.0], ["M9", 236.998, 140.0], ["M9", 236.998, 146.0], ["M9", 236.998, 174.0], ["M9", 236.998, 180.0], ["M9", 236.998, 186.0]]
sources.VSS = [["M9", 26.998, 34.0], ["M9", 26.998, 40.0], ["M9", 26.998, 46.0], ["M9", 26.998, 74.0], ["M9", 26.998, 80.0], ["M9", 26.998, 86.0], ["M9", 26.998, 114.0], ["M9", 26.998, 120.0], ["M9", 26.998, 126.0], ["M9", 26.998, 154.0], ["M9", 26.998, 160.0], ["M9", 26.998, 166.0], ["M9", 66.998, 34.0], ["M9", 66.998, 40.0], ["M9", 66.998, 46.0], ["M9", 66.998, 74.0], ["M9", 66.998, 80.0], ["M9", 66.998, 86.0], ["M9", 66.998, 114.0], ["M9", 66.998, 120.0], ["M9", 66.998, 126.0], ["M9", 66.998, 154.0], ["M9", 66.998, 160.0], ["M9", 66.998, 166.0], ["M9", 106.998, 34.0], ["M9", 106.998, 40.0], ["M9", 106.998, 46.0], ["M9", 106.998, 74.0], ["M9", 106.998, 80.0], ["M9", 106.998, 86.0], ["M9", 106.998, 114.0], ["M9", 106.998, 120.0], ["M9", 106.998, 126.0], ["M9", 106.998, 154.0], ["M9", 106.998, 160.0], ["M9", 106.998, 166.0], ["M9", 146.998, 34.0], ["M9", 146.998, 40.0], ["M9", 146.998, 46.0], ["M9", 146.998, 74.0], ["M9", 146.998, 80.0], ["M9", 146.998, 86.0], ["M9", 146.998, 114.0], ["M9", 146.998, 120.0], ["M9", 146.998, 126.0], ["M9", 146.998, 154.0], ["M9", 146.998, 160.0], ["M9", 146.998, 166.0], ["M9", 186.998, 34.0], ["M9", 186.998, 40.0], ["M9", 186.998, 46.0], ["M9", 186.998, 74.0], ["M9", 186.998, 80.0], ["M9", 186.998, 86.0], ["M9", 186.998, 114.0], ["M9", 186.998, 120.0], ["M9", 186.998, 126.0], ["M9", 186.998, 154.0], ["M9", 186.998, 160.0], ["M9", 186.998, 166.0], ["M9", 226.998, 34.0], ["M9", 226.998, 40.0], ["M9", 226.998, 46.0], ["M9", 226.998, 74.0], ["M9", 226.998, 80.0], ["M9", 226.998, 86.0], ["M9", 226.998, 114.0], ["M9", 226.998, 120.0], ["M9", 226.998, 126.0], ["M9", 226.998, 154.0], ["M9", 226.998, 160.0], ["M9", 226.998, 166.0]]
