# Ring hub partition
include = "signoff/mau_hub.limits.toml"
design = "designs/mau_hub.json"

[files]
synth = "build/mau_hub/1_synth.v"
odb = "build/mau_hub/final.odb"
gds = "build/mau_hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_hub.shift.sdc"]

# The kit ships no usable model of either macro. The bench runs the whole top, so the stages'
# banks need their model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Port budgets (plan, "Port budgets"): registered pins
[[timing.port]]
name = "in_valid"
input_ns = [0.02, 0.45]

[[timing.port]]
name = "in_data*"
input_ns = [0.02, 0.45]

[[timing.port]]
name = "stale_i_*"
input_ns = [0.02, 0.13]

[[timing.port]]
name = "cfg_i_*"
input_ns = [0.02, 0.13]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.3]

[[timing.port]]
name = "cfg_rst_n"
input_ns = [0.02, 0.3]

[[timing.port]]
name = "config_rst_n"
input_ns = [0.02, 0.6]

[[timing.port]]
name = "in_credit"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "link_o_*"
output_ns = [0.0, 0.33]

[[timing.port]]
name = "out_o_*"
output_ns = [0.0, 0.775]

[[timing.port]]
name = "cfg_o_*"
output_ns = [0.0, 0.12]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.02, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sideband bits that the hub never drives or reads (interface, "Sideband")
[[allow]]
what = "constant_output"
reason = "a packet enters S0 with an empty write slot (slot, bits 0 to 79), and hold_mask bits 2 to 5 (bits 96 to 99) belong to banks that SALU_COUNT = 2 leaves out"
names = [
  "link_o_side[0]", "link_o_side[1]", "link_o_side[2]", "link_o_side[3]", "link_o_side[4]", "link_o_side[5]",
  "link_o_side[6]", "link_o_side[7]", "link_o_side[8]", "link_o_side[9]", "link_o_side[10]", "link_o_side[11]",
  "link_o_side[12]", "link_o_side[13]", "link_o_side[14]", "link_o_side[15]", "link_o_side[16]", "link_o_side[17]",
  "link_o_side[18]", "link_o_side[19]", "link_o_side[20]", "link_o_side[21]", "link_o_side[22]", "link_o_side[23]",
  "link_o_side[24]", "link_o_side[25]", "link_o_side[26]", "link_o_side[27]", "link_o_side[28]", "link_o_side[29]",
  "link_o_side[30]", "link_o_side[31]", "link_o_side[32]", "link_o_side[33]", "link_o_side[34]", "link_o_side[35]",
  "link_o_side[36]", "link_o_side[37]", "link_o_side[38]", "link_o_side[39]", "link_o_side[40]", "link_o_side[41]",
  "link_o_side[42]", "link_o_side[43]", "link_o_side[44]", "link_o_side[45]", "link_o_side[46]", "link_o_side[47]",
  "link_o_side[48]", "link_o_side[49]", "link_o_side[50]", "link_o_side[51]", "link_o_side[52]", "link_o_side[53]",
  "link_o_side[54]", "link_o_side[55]", "link_o_side[56]", "link_o_side[57]", "link_o_side[58]", "link_o_side[59]",
  "link_o_side[60]", "link_o_side[61]", "link_o_side[62]", "link_o_side[63]", "link_o_side[64]", "link_o_side[65]",
  "link_o_side[66]", "link_o_side[67]", "link_o_side[68]", "link_o_side[69]", "link_o_side[70]", "link_o_side[71]",
  "link_o_side[72]", "link_o_side[73]", "link_o_side[74]", "link_o_side[75]", "link_o_side[76]", "link_o_side[77]",
  "link_o_side[78]", "link_o_side[79]", "link_o_side[96]", "link_o_side[97]", "link_o_side[98]", "link_o_side[99]",
]

[[allow]]
what = "unread_input"
reason = "a stale packet's write slot (bits 0 to 79) has left on the ring at S3, hold_mask bits 2 to 5 (bits 96 to 99) belong to banks that SALU_COUNT = 2 leaves out, and the queue sets replay (bit 130) itself"
names = [
  "stale_i_side[0]", "stale_i_side[1]", "stale_i_side[2]", "stale_i_side[3]", "stale_i_side[4]", "stale_i_side[5]",
  "stale_i_side[6]", "stale_i_side[7]", "stale_i_side[8]", "stale_i_side[9]", "stale_i_side[10]", "stale_i_side[11]",
  "stale_i_side[12]", "stale_i_side[13]", "stale_i_side[14]", "stale_i_side[15]", "stale_i_side[16]", "stale_i_side[17]",
  "stale_i_side[18]", "stale_i_side[19]", "stale_i_side[20]", "stale_i_side[21]", "stale_i_side[22]", "stale_i_side[23]",
  "stale_i_side[24]", "stale_i_side[25]", "stale_i_side[26]", "stale_i_side[27]", "stale_i_side[28]", "stale_i_side[29]",
  "stale_i_side[30]", "stale_i_side[31]", "stale_i_side[32]", "stale_i_side[33]", "stale_i_side[34]", "stale_i_side[35]",
  "stale_i_side[36]", "stale_i_side[37]", "stale_i_side[38]", "stale_i_side[39]", "stale_i_side[40]", "stale_i_side[41]",
  "stale_i_side[42]", "stale_i_side[43]", "stale_i_side[44]", "stale_i_side[45]", "stale_i_side[46]", "stale_i_side[47]",
  "stale_i_side[48]", "stale_i_side[49]", "stale_i_side[50]", "stale_i_side[51]", "stale_i_side[52]", "stale_i_side[53]",
  "stale_i_side[54]", "stale_i_side[55]", "stale_i_side[56]", "stale_i_side[57]", "stale_i_side[58]", "stale_i_side[59]",
  "stale_i_side[60]", "stale_i_side[61]", "stale_i_side[62]", "stale_i_side[63]", "stale_i_side[64]", "stale_i_side[65]",
  "stale_i_side[66]", "stale_i_side[67]", "stale_i_side[68]", "stale_i_side[69]", "stale_i_side[70]", "stale_i_side[71]",
  "stale_i_side[72]", "stale_i_side[73]", "stale_i_side[74]", "stale_i_side[75]", "stale_i_side[76]", "stale_i_side[77]",
  "stale_i_side[78]", "stale_i_side[79]", "stale_i_side[96]", "stale_i_side[97]", "stale_i_side[98]", "stale_i_side[99]",
  "stale_i_side[130]",
]

# Clock-domain crossings of the configuration node (plan, "Clocks, resets and modes")
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_node.acknowledge_reg", "u_cfg_node.request_reg"]
reason = "request and acknowledge of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n_reg"]
reason = "configuration reset into the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_address[*]_reg", "reg_wdata[*]_reg", "reg_write_reg"]
reason = "held from the request until the acknowledge returns, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_node.response_busy_reg", "u_cfg_node.response_error_reg", "u_cfg_node.response_rdata[*]_reg"]
reason = "held from the acknowledge until the next request, and taken in cfg_clk only after the synchronized acknowledge"
