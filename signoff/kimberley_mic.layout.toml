# the flow's build folder, which a clean run can move with -D flow_build=FOLDER
[vars]
flow_build = "build"

# routed layout and its GDS, the partitions' layouts merged in
[files]
synth = "build/kimberley_mic/synth/synth.v"
def = "$flow_build/kimberley_mic/place/13_final.def"
gds = "$flow_build/kimberley_mic/place/kimberley_mic.gds"

[[mode]]
name = "func"
sdc = ["constraints/kimberley_mic/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kimberley_mic/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kimberley_mic/shift.sdc"]

# partitions by the views and GDS of their routed layouts
[[macro]]
name = "mic_sector"
lef = "$flow_build/mic_sector/place/mic_sector.lef"
gds = "$flow_build/mic_sector/place/mic_sector.gds"
lib = { slow = "$flow_build/mic_sector/place/mic_sector_ss.lib", typical = "$flow_build/mic_sector/place/mic_sector_tt.lib", fast = "$flow_build/mic_sector/place/mic_sector_ff.lib" }

[[macro]]
name = "mic_extrap"
lef = "$flow_build/mic_extrap/place/mic_extrap.lef"
gds = "$flow_build/mic_extrap/place/mic_extrap.gds"
lib = { slow = "$flow_build/mic_extrap/place/mic_extrap_ss.lib", typical = "$flow_build/mic_extrap/place/mic_extrap_tt.lib", fast = "$flow_build/mic_extrap/place/mic_extrap_ff.lib" }

# result bit 63 and muon bits 63:15 are reserved in the result and muon words
[[allow]]
what = "constant_output"
names = ["res_data[63]"]
reason = "bit 63 of the result word is defined as 0"

[[allow]]
what = "unread_input"
names = ["mu_data[15]", "mu_data[16]", "mu_data[17]", "mu_data[18]", "mu_data[19]", "mu_data[20]", "mu_data[21]",
  "mu_data[22]", "mu_data[23]", "mu_data[24]", "mu_data[25]", "mu_data[26]", "mu_data[27]", "mu_data[28]",
  "mu_data[29]", "mu_data[30]", "mu_data[31]", "mu_data[32]", "mu_data[33]", "mu_data[34]", "mu_data[35]",
  "mu_data[36]", "mu_data[37]", "mu_data[38]", "mu_data[39]", "mu_data[40]", "mu_data[41]", "mu_data[42]",
  "mu_data[43]", "mu_data[44]", "mu_data[45]", "mu_data[46]", "mu_data[47]", "mu_data[48]", "mu_data[49]",
  "mu_data[50]", "mu_data[51]", "mu_data[52]", "mu_data[53]", "mu_data[54]", "mu_data[55]", "mu_data[56]",
  "mu_data[57]", "mu_data[58]", "mu_data[59]", "mu_data[60]", "mu_data[61]", "mu_data[62]", "mu_data[63]"]
reason = "muon word bits 63:15 are not used by the block"

# scan is stitched after placement, through ports that the RTL ties off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the top's own scan outputs pass an AND with scan_en, so they stay at the RTL's 0 outside shift"

# reset pins: asserted asynchronously, each into its own three-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion at the block pins, released through the synchronizer on its own clock"

# in shift, test_mode drives every reset from its pin past the synchronizer
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode replaces the synchronizer output by the inverted pin, so the tester controls reset directly"

# configuration link: request and acknowledge by two-flop synchronizers, data held across
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_link.request", "u_registers.u_link.acknowledge"]
reason = "four-phase handshake of the configuration transfer"

# the distributed ring reset is a ring_clk signal, and the core side takes it through a synchronizer of its own
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.stage"]
to = ["u_registers.u_link.u_sync_ring_rst.meta"]
reason = "the synchronized ring reset holds cfg_ready low until the next transfer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_link.snapshot", "u_registers.u_link.status_hold"]
reason = "held from the request until the acknowledge has fallen, and captured on the synchronized request or acknowledge"
