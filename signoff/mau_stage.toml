# Stage partition, placed four times in the top
include = "signoff/mau_stage.limits.toml"
design = "designs/mau_stage.json"

[files]
synth = "build/mau_stage/1_synth.v"
odb = "build/mau_stage/final.odb"
gds = "build/mau_stage/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_stage.shift.sdc"]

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

# Own floorplan check: a port moved to the wrong edge
[[fault]]
name = "pin_on_wrong_edge"
build = "env FAULT_OUT=build/mau_stage/4_place.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/pin_on_wrong_edge.tcl"
command = "scripts/check_floorplan.sh mau_stage pins"
says = "phv_i_data[300] is on the right edge, listed left"
needs = ["build/mau_stage/2_floorplan.odb", "build/mau_stage/4_place.odb"]

# Port budgets (plan, "Port budgets"): registered pins, feedthrough as a bounded path
[[timing.port]]
name = "phv_i_*"
input_ns = [0.02, 0.18]

[[timing.port]]
name = "cfg_i_*"
input_ns = [0.02, 0.18]

[[timing.port]]
name = "ft_i_*"
input_ns = [0.02, 0.2]

[[timing.port]]
name = "ring_i_word*"
input_ns = [0.02, 0.3]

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
name = "stage_id*"
input_ns = [0.02, 0.3]

[[timing.port]]
name = "phv_o_*"
output_ns = [0.0, 0.12]

[[timing.port]]
name = "ring_o_word*"
output_ns = [0.0, 0.12]

[[timing.port]]
name = "cfg_o_*"
output_ns = [0.0, 0.12]

[[timing.port]]
name = "ft_o_*"
output_ns = [0.0, 0.55]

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

# Own placement check: a constraint that names nothing
[[fault]]
name = "sdc_names_nothing"
build = "sh tests/faults/sdc_unmatched.sh"
command = "scripts/check_place.sh mau_stage"
says = "constraints naming nothing"
needs = ["build/mau_stage/4_place.odb"]

# Own scan shift simulation: two chains cross
[[fault]]
name = "scan_chains_crossed"
build = "env FAULT_IN_PLACE=1 openroad -no_init -no_splash -threads 2 -exit tests/faults/scan_chain_swap.tcl"
command = "scripts/scan_shift.sh mau_stage"
says = "ends on scan_out[4]"
needs = ["build/mau_stage/final.odb"]

# Clock-domain crossings of the configuration node (plan, "Clocks, resets and modes")
[[crossing]]
scheme = "synchroniser"
from = ["u_node.acknowledge_reg", "u_node.request_reg"]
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
from = ["u_node.response_busy_reg", "u_node.response_error_reg", "u_node.response_rdata[*]_reg"]
reason = "held from the acknowledge until the next request, and taken in cfg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["stage[*]_reg"]
reason = "register of the stage_id strap, which the top ties; it changes only while the strap settles after power-up"
