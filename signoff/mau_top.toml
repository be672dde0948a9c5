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
