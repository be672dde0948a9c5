# Detailed route, antennas and filler cells
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner]
read_db $out_dir/6_groute.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
file mkdir $out_dir/reports

if {![grt::have_routes]} {
  error "route: 6_groute.odb holds no global route"
}

# Detailed route on the global route's layers
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

# Antennas
# The kit has no diode cell, so a violation can only be reported here.
set antenna_nets [check_antennas -report_file $out_dir/reports/route_antennas.txt]
puts "route: $antenna_nets nets violate the antenna rules"

# Filler cells
filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $out_dir/reports/route_summary.txt w]
puts $channel "route_violations $violations"
puts $channel "antenna_nets $antenna_nets"
close $channel
write_db $out_dir/7_route.odb
