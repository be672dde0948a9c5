# Segment top level with its hardened partitions
include = "signoff/mau_top.limits.toml"
design = "design.json"

# Partition views: the routed ones, or the placed ones for the early run (-D views=placed)
[vars]
views = "abstract"

[files]
synth = "build/mau_top/1_synth.v"
odb = "build/mau_top/final.odb"
gds = "build/mau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_top.shift.sdc"]

[[macro]]
name = "mau_stage"
lef = "build/mau_stage/$views/mau_stage.lef"
gds = "build/mau_stage/final.gds"
lib = { slow = "build/mau_stage/$views/mau_stage_SS.lib", typical = "build/mau_stage/$views/mau_stage_TT.lib", fast = "build/mau_stage/$views/mau_stage_FF.lib" }

[[macro]]
name = "mau_hub"
lef = "build/mau_hub/$views/mau_hub.lef"
gds = "build/mau_hub/final.gds"
lib = { slow = "build/mau_hub/$views/mau_hub_SS.lib", typical = "build/mau_hub/$views/mau_hub_TT.lib", fast = "build/mau_hub/$views/mau_hub_FF.lib" }

# The kit ships no usable model of either macro
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Ports that the locked limits leave open: resets and scan in func, every port in shift
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings of the top's configuration node (plan, "Clocks, resets and modes")
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cfg_node.acknowledge_reg", "u_config.u_cfg_node.request_reg"]
reason = "request and acknowledge of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_head_rst_n_reg"]
reason = "configuration reset into the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.reg_address[*]_reg", "u_config.reg_wdata[*]_reg", "u_config.reg_write_reg"]
reason = "held from the request until the acknowledge returns, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cfg_node.response_busy_reg", "u_config.u_cfg_node.response_error_reg", "u_config.u_cfg_node.response_rdata[*]_reg"]
reason = "held from the acknowledge until the next request, and taken in cfg_clk only after the synchronized acknowledge"

# Own four-state simulation: the credit register without its reset
[[fault]]
name = "credit_register_without_reset"
patch = "tests/faults/four_state_credit_reset.patch"
command = "scripts/four_state.sh"
says = "in_credit: unknown in"

# Own SLVT share check: the assembly over its SLVT limit
[[fault]]
name = "slvt_over_limit"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/slvt_over_limit.tcl"
command = "scripts/slvt_share.sh"
says = "above the limit of 28.0%"
needs = ["build/mau_stage/final.odb", "build/mau_hub/final.odb", "build/mau_top/final.odb"]

# Own channel check: a partition moved to open a 14 um channel
[[fault]]
name = "channel_opened"
build = "openroad -no_init -no_splash -threads 2 -exit tests/faults/channel_opened.tcl"
command = "scripts/channels.sh"
says = "FAIL plain u_stage1 right | u_stage2 left"
needs = ["build/mau_top/final.odb"]
