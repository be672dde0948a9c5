# ECO on the routed partition: repair on extracted parasitics, then incremental routing
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
file mkdir $out_dir/reports
set_dont_use $dont_use_cells

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/reports/eco_before.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/reports/eco_before.spef
}
write_slack_summary $out_dir/reports/eco_slack_before.txt eco_before

# Repair
# New and resized cells take estimated wires, the rest keep their extracted ones.
remove_fillers
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 6 -max_utilization 80 -max_buffer_percent 50
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt

# Routing of the changed nets
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"
set antenna_nets [check_antennas -report_file $out_dir/reports/eco_antennas.txt]

filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $out_dir/reports/eco_summary.txt w]
puts $channel "route_violations $violations"
puts $channel "antenna_nets $antenna_nets"
close $channel
write_db $out_dir/8_eco.odb
