# the flow's build folder, which a clean run can move with -D flow_build=FOLDER
[vars]
flow_build = "build"

# routed layout and its GDS
[files]
synth = "build/mic_sector/synth/synth.v"
def = "$flow_build/mic_sector/place/13_final.def"
gds = "$flow_build/mic_sector/place/mic_sector.gds"

[[mode]]
name = "func"
sdc = ["constraints/mic_sector/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mic_sector/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mic_sector/shift.sdc"]

# port budgets from the mean clock arrival at the partition's registers
# stream, lane bus, resets and results: the top's flop within 150 um, 280 ps outside
[[timing.port]]
name = ["core_rst", "ring_rst", "sector_id", "frame", "str_*", "lane_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = ["res_*", "test_bist_busy"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 0.280]

# register ring: 45% of the ring period, as at the block pins
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# scan chain 0 holds the ring_clk flops and keeps half the ring period
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the core_clk chains: the block's scan budget, the top's buffer and 130 um of wire
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port is driven by BUFx4 and loaded by 150 um of wire and one pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

# scan is stitched after placement, through ports that the RTL ties off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, with scan_en low outside shift"

# configuration link: request and acknowledge by two-flop synchronizers, data held across
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_link.request", "u_config.u_link.acknowledge"]
reason = "four-phase handshake of the configuration transfer"

# the ring reset port register is a ring_clk flop, and the core side takes it through a synchronizer of its own
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_q"]
to = ["u_config.u_link.u_sync_ring_rst.meta"]
reason = "the synchronized ring reset holds cfg_ready low until the next transfer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_link.snapshot", "u_config.u_link.status_hold"]
reason = "held from the request until the acknowledge has fallen, and captured on the synchronized request or acknowledge"

# sector_id is tied at the top, and the ring node reads it for its node number
[[crossing]]
scheme = "static"
from = ["sector_id"]
reason = "tied to the quadrant number in the top, so it never changes"
