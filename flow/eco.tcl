# ECO on the routed partition: repair on extracted parasitics, then incremental routing
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
file mkdir $out_dir/reports
set_dont_use $dont_use_cells

# Parasitics of the final step
# extract_parasitics in this session would drop the router's patch wires, so the ECO starts from the
# final database and reads the SPEF that the final step wrote.
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/final.spef
}
write_slack_summary $out_dir/reports/eco_slack_before.txt eco_before

# Each cell's place and master before the repair, and each net's pins
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repair
# New and resized cells take estimated wires, the rest keep their extracted ones.
remove_fillers
set_parasitic_estimates
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
global_route -start_incremental
# The configuration select registers (key_select, tag_select) drive their byte selects over long
# nets whose slew stays under the library's limit but costs up to 250 ps. A 30% slew margin makes
# repair_design buffer those nets.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 6 -max_utilization 80 -max_buffer_percent 50
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Wires of the changed nets
# A net keeps its routed wires through the repair, and the wires of a moved, resized or new cell's
# nets no longer meet its pins. The first ECO route without this step began with 660,000 violations.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![info exists before($name)] || $before($name) ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $changed] nets changed, $destroyed routed wires removed"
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
