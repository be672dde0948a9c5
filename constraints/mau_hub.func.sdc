# mau_hub, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM view exists only at typical, so its delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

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

# Parser interface, clk
# The segment's 400 ps input and 450 ps output budgets plus 50 ps of top port buffer and wire.
set_input_delay {*}$outside -max 450 [get_ports {in_valid in_data[*]}]
# The parser launches from the segment's boundary, whose minimum is 0 ps, so the hub repairs hold
# from 0 ps here and not from the 20 ps of a partition's pin register (flat_timing_04: -15.0 ps).
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# Stale input from S3, clk
# S3's pin register (125 ps) across the channel.
set_input_delay {*}$outside -max 130 [get_ports {stale_i_valid stale_i_side[*] stale_i_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {stale_i_valid stale_i_side[*] stale_i_data[*]}]

# Entry link to S0, clk
# The corner channel run (75 ps), S0's feedthrough (220 ps) and the entry station's wire and setup
# (35 ps).
set_output_delay {*}$outside -max 330 [get_ports {link_o_valid link_o_side[*] link_o_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link_o_valid link_o_side[*] link_o_data[*]}]

# Leaving packets through S3, clk
# The channel (5 ps), S3's feedthrough (220 ps) and the top's port buffer and wire (50 ps) lie ahead
# of the segment's 500 ps output delay.
set_output_delay {*}$outside -max 775 [get_ports {out_o_valid out_o_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_o_valid out_o_data[*]}]

# Resets, clk
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
# config_rst_n comes from a register of the top that the placer puts between the top's power-on
# decision and this pin, with no fixed place, so the top gets more of the cycle than for rst_n.
set_input_delay {*}$outside -max 600 [get_ports config_rst_n]
set_input_delay {*}$outside -min 20 [get_ports config_rst_n]

# Scan chains, clk
# Nothing shifts in this mode, but the top times its scan inputs against its 400 ps port budget, and
# the hub's scan ports lie on the notch edge under S0, up to 250 um from these pins. The hub takes
# them at 500 ps: at 300 ps, its path from scan_in[33] grew until the top missed setup there by
# 11.2 ps and flat timing by 105.1 ps (top_signoff_03, flat_timing_03).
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
set_input_delay {*}$outside -max 500 $scan_in_clk
# The tester launches from the segment's boundary too, with a minimum of 0 ps.
set_input_delay {*}$outside -min 0 $scan_in_clk
set_output_delay {*}$outside -max 300 $scan_out_clk
set_output_delay {*}$outside -min 0 $scan_out_clk

# Configuration ring, cfg_clk
set_input_delay {*}$outside_cfg -max 130 [get_ports {cfg_i_valid cfg_i_data[*]}]
set_input_delay {*}$outside_cfg -min 20 [get_ports {cfg_i_valid cfg_i_data[*]}]
set_output_delay {*}$outside_cfg -max 120 [get_ports {cfg_o_valid cfg_o_data[*]}]
set_output_delay {*}$outside_cfg -min 0 [get_ports {cfg_o_valid cfg_o_data[*]}]
set_input_delay {*}$outside_cfg -max 300 [get_ports cfg_rst_n]
set_input_delay {*}$outside_cfg -min 20 [get_ports cfg_rst_n]

# Scan chain, cfg_clk
set_input_delay {*}$outside_cfg -max 300 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$outside_cfg -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$outside_cfg -max 300 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$outside_cfg -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or bundled data that the
# request and acknowledge handshake holds stable for two cycles or more, so we bound each path to
# one core cycle and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
