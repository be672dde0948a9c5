# Placement: timing-driven global placement, scan chains, port buffers, repair and legalization
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/3_pdn.odb
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Scan enable is left free here, so that repair also sees the shift paths. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set_parasitic_estimates
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
set_dont_use $dont_use_cells

# Ties
# One tie cell for each load, placed with the logic.
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell port
  if {[llength [get_cells -quiet -filter "ref_name == $cell" *]]} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
  }
}

# Global placement
# Routability mode spreads the cells where the pin slots' nets crowd, beside the SRAMs.
set preplaced [expr {[llength [info procs place_feedthrough_buffers]] ? [place_feedthrough_buffers] : {}}]
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $preplaced {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
write_db $out_dir/4_1_global_place.odb

# Scan chains
stitch_scan_chains $scan_band_axis $scan_ports_on_one_edge $out_dir/reports/scan_chains.txt
# The stitch edits the netlist, and buffer_ports stops on stale estimates (EST-0104) without this.
estimate_parasitics -placement

# Port buffers and repair
# The stage's feedthrough outputs get no buffer of their own. The input buffer at ft_i drives the
# run to ft_o on M6, so that no feedthrough cell crowds the channel beside the action SRAM.
set unbuffered [get_nets -quiet {ft_o_*}]
if {[llength $unbuffered]} {
  set_dont_touch $unbuffered
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
if {[llength $unbuffered]} {
  unset_dont_touch $unbuffered
}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $out_dir/reports/place_timing.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -scenes $slow_corner -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -digits 1 >> $report

set lines {}
foreach corner [list $slow_corner $fast_corner] {
  lappend lines [format "setup_wns_ns_%s %.3f" $corner [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  lappend lines [format "setup_tns_ns_%s %.3f" $corner [expr {$tns * 1e9}]]
  lappend lines [format "hold_wns_ns_%s %.3f" $corner [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
set cells 0
set slvt 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
lappend lines "cells $cells"
lappend lines [format "cell_area_um2 %.1f" $area]
lappend lines [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
set channel [open $out_dir/reports/place_summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
report_design_area

# Supplies of the cells added since the power grid: ties, port buffers and repair buffers
global_connect
write_db $out_dir/4_place.odb
