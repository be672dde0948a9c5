# Routed ECO: buffers for slew and hold on extracted parasitics, legalized and routed incrementally
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set role $::env(ROLE)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)
file mkdir $out_dir/reports
set spef_file $out_dir/reports/eco_route_before.spef

# The swap ECO keeps every wire, so it cannot mend a hold miss on a scan connection with no cell
# between its flops (hub, -1.6 ps at FF in signoff_hub_08, behind a split clock leaf). This step
# adds hold cells where the extracted parasitics show such misses, legalizes them with every other
# cell locked, and routes the design again from its guides. Slew is not repaired here: a trial that
# ran repair_design in this step (eco_route_01) mended most slew pins of the hub, but the new
# buffers left long wires behind weak gates and setup at SS fell from +4 to -235 ps.

# Net names as in the final step, so that the extracted file annotates every net
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

# Extraction runs in a session of its own, because it drops the router's patch wires from the
# session's database.
if {$role eq "extract"} {
  read_db $out_dir/8_eco.odb
  rename_instance_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  exit
} elseif {$role ne "repair"} {
  error "eco_route: ROLE is $role, not extract or repair"
}

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/8_eco.odb
rename_instance_nets
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef_file
}

proc electrical_violators {file} {
  global slow_corner fast_corner
  set lines {}
  foreach corner [list $slow_corner $fast_corner] {
    tee -variable report -quiet [list report_check_types -max_slew -max_capacitance -scenes $corner -violators]
    set count 0
    foreach line [split $report "\n"] {
      if {[string match "*(VIOLATED)" $line]} {
        incr count
      }
    }
    lappend lines "electrical_violators_$corner $count"
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
write_slack_summary $out_dir/reports/eco_route_slack_before.txt eco_route_before
electrical_violators $out_dir/reports/eco_route_electrical_before.txt

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
}

set_parasitic_estimates
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
remove_fillers
global_route -start_incremental

# Hold
# This extraction's timing read within 0.5 ps of sign-off's, so the repair keeps no margin. With a
# margin of 3 ps it added 30 hold cells in the hub instead of 3, one of them (118.6 ps at SS) right
# behind the in_valid port, and the top then missed setup into that pin by 28.5 ps (top_route_10).
# Only a level with a hold miss is repaired, because any new cell costs a detailed route of the
# whole level.
if {[sta::worst_slack_cmd min] < 0} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 0 -max_buffer_percent 2
  set_dont_use $dont_use_cells
}

# Without a new cell the routed database stands as it is.
set added 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr added
  }
}
if {$added == 0} {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  set channel [open $out_dir/reports/eco_route_summary.txt w]
  puts $channel "eco_route_cells 0"
  puts $channel "eco_route_nets 0"
  puts $channel "eco_route_violations 0"
  close $channel
  puts "eco_route: no hold cell needed, the routed database is kept"
  write_db $out_dir/9_eco_route.odb
  exit
}

# Placement of the new and resized cells
# Unchanged cells are locked while the legalizer runs, so that only the new and resized ones move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getMaster] eq [lindex $before($name) 0]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net that touches a new, resized or moved cell are taken up, so that the router
# connects them again.
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getMaster] eq [lindex $before($name) 0] \
      && [$inst getLocation] eq [lindex $before($name) 1]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: [llength $changed] new or resized cells, [dict size $dirty] nets to route again, $destroyed wires taken up"
global_route -end_incremental

# Detailed route
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed route"

filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $out_dir/reports/eco_route_summary.txt w]
puts $channel "eco_route_cells [llength $changed]"
puts $channel "eco_route_nets [dict size $dirty]"
puts $channel "eco_route_violations $violations"
close $channel
if {$violations > 0} {
  error "eco_route: $violations routing violations remain"
}
write_db $out_dir/9_eco_route.odb
