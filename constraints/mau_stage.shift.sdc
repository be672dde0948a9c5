# mau_stage, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Both clocks shift at 100 MHz with scan enable high.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist only at typical, so their delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Port electrical
# Every port takes the plan's driver, except while the block's timing views are written:
# write_timing_model counts a clock port's driver into every arc, and a data port's driver into
# its own arcs, so that the top, which drives the pins itself, would count it twice.
if {![info exists ::block_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival cfg_clk]

# Forward PHV, clk
# A neighbour's pin register gives 125 ps (clock to output and port buffer), and the corridor run to
# S3 adds 50 ps. Outputs leave 120 ps for that run and the neighbour's input buffer and setup.
set_input_delay {*}$outside -max 180 [get_ports {phv_i_valid phv_i_side[*] phv_i_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {phv_i_valid phv_i_side[*] phv_i_data[*]}]
set_output_delay {*}$outside -max 120 [get_ports {phv_o_valid phv_o_side[*] phv_o_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {phv_o_valid phv_o_side[*] phv_o_data[*]}]

# Ring, clk
# ring_o is driven from the ring register at the right edge, so the next stage's word crosses that
# whole stage before it reaches ring_i (about 300 ps with its repeaters).
set_input_delay {*}$outside -max 300 [get_ports {ring_i_word[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ring_i_word[*]}]
set_output_delay {*}$outside -max 120 [get_ports {ring_o_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_o_word[*]}]

# Feedthrough, clk
# Combinational from ft_i to ft_o. At S0, ft_i comes from the hub's link register over the corner
# channel (125 ps and 75 ps). At S3, ft_o drives out_phv, whose 500 ps output delay and the top's
# port buffer and wire (50 ps) make 550 ps. The stages share one layout, so each side takes its
# worse case and 220 ps remain inside.
set_input_delay {*}$outside -max 200 [get_ports {ft_i_valid ft_i_side[*] ft_i_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ft_i_valid ft_i_side[*] ft_i_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {ft_o_valid ft_o_side[*] ft_o_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ft_o_valid ft_o_side[*] ft_o_data[*]}]

# Resets and strap, clk
# rst_n comes from the top's reset pipeline, up to 300 um away. stage_id is tied in the top.
set_input_delay {*}$outside -max 300 [get_ports {rst_n stage_id[*]}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n stage_id[*]}]
# config_rst_n comes from a register of the top that the placer puts between the top's power-on
# decision and this pin, with no fixed place, so the top gets more of the cycle than for rst_n.
set_input_delay {*}$outside -max 600 [get_ports config_rst_n]
set_input_delay {*}$outside -min 20 [get_ports config_rst_n]

# Scan chains, clk
# The tester is given 2000 ps at the top's scan ports, and the top's wire to this partition adds up
# to 500 ps.
# The last chain is the cfg_clk chain.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend scan_in_clk "scan_in\[$chain\]"
  lappend scan_out_clk "scan_out\[$chain\]"
}
set scan_in_clk [get_ports $scan_in_clk]
set scan_out_clk [get_ports $scan_out_clk]
set_input_delay {*}$outside -max 2500 $scan_in_clk
# The tester launches from the segment's boundary, whose minimum is 0 ps, so the stage repairs hold
# from 0 ps here and not from the 20 ps of a partition's pin register (flat_timing_04: -8.5 ps).
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 2500 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk

# Configuration ring, cfg_clk
set_input_delay {*}$outside_cfg -max 180 [get_ports {cfg_i_valid cfg_i_data[*]}]
set_input_delay {*}$outside_cfg -min 20 [get_ports {cfg_i_valid cfg_i_data[*]}]
set_output_delay {*}$outside_cfg -max 120 [get_ports {cfg_o_valid cfg_o_data[*]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {cfg_o_valid cfg_o_data[*]}]
set_input_delay {*}$outside_cfg -max 300 [get_ports cfg_rst_n]
set_input_delay {*}$outside_cfg -min 20 [get_ports cfg_rst_n]

# Scan chain, cfg_clk
set_input_delay {*}$outside_cfg -max 2500 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$outside_cfg -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$outside_cfg -max 2500 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$outside_cfg -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer, bundled data that the
# request and acknowledge handshake holds stable for two cycles or more, or a static strap, so we
# bound each path to one core cycle and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
