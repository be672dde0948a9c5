# mau_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slew
# The partitions' timing views carry no slew limit on their pins, so the
# kit's cell limit (320 ps) is set on the whole design. It then holds at the
# partition pins too, where the first cell behind each pin sees the slew.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan chains by clock
# Each stage brings 28 chains, the hub 41 and the top 4 (the package's
# STAGE_SCAN_CHAINS, HUB_SCAN_CHAINS and TOP_OWN_SCAN_CHAINS), in the order S0,
# S1, S2, S3, hub, top. The last chain of each group runs on cfg_clk.
set group_sizes {28 28 28 28 41 4}
if {[tcl::mathop::+ {*}$group_sizes] != [llength [get_ports scan_in*]]} {
    error "scan chain groups [join $group_sizes +] do not add up to the [llength [get_ports scan_in*]] scan_in ports"
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
set chain 0
foreach group_size $group_sizes {
    for {set k 0} {$k < $group_size} {incr k} {
        if {$k == $group_size - 1} {
            lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
            lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
        } else {
            lappend core_scan_in [get_ports "scan_in\[$chain\]"]
            lappend core_scan_out [get_ports "scan_out\[$chain\]"]
        }
        incr chain
    }
}

source /opt/signoff/sdc.tcl

# Port clock reference
# Each port group counts from the level's mean register arrival, as sign-off measures budgets. The
# flat timing of the assembly defines port_clock before it reads this file, to count each group
# from the registers that capture or launch it.
if {[info procs port_clock] eq ""} {
    proc port_clock {clock ports} {
        return [at_mean_arrival $clock]
    }
}

proc port_delay {command clock max min ports} {
    set reference [port_clock $clock $ports]
    $command {*}$reference -max $max $ports
    $command {*}$reference -min $min $ports
}

# clk: scan chains
# The tester drives and samples the chains with 40% of the period on each side.
port_delay set_input_delay clk 4000 0 $core_scan_in
port_delay set_output_delay clk 4000 0 $core_scan_out

# clk: functional ports
# They keep their functional budgets, which the shift period meets easily.
port_delay set_input_delay clk 400 0 [get_ports {in_phv_valid in_phv_data*}]
port_delay set_input_delay clk 400 0 [get_ports rst_n]
port_delay set_output_delay clk 450 0 [get_ports in_credit]
port_delay set_output_delay clk 500 0 [get_ports {out_phv_valid out_phv_data*}]

# cfg_clk: scan chains
port_delay set_input_delay cfg_clk 4000 0 $ring_scan_in
port_delay set_output_delay cfg_clk 4000 0 $ring_scan_out

# cfg_clk: configuration ring and reset
port_delay set_input_delay cfg_clk 2250 0 [get_ports {cfg_in_valid cfg_in_data* cfg_rst_n}]
port_delay set_output_delay cfg_clk 2250 0 [get_ports {cfg_out_valid cfg_out_data*}]

# clk and cfg_clk crossing
# The synchronizers' functional paths stay in the netlist while shifting. They
# keep the functional bound of 1000 ps without clock latency, and no hold check
# between the two asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
