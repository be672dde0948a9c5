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

# The kit ships no model of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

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
