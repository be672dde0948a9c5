# mau_top detailed route, antennas and filler cells

source flow/platform.tcl
set build_dir $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner]
read_liberty -corner $slow_corner $::env(STAGE_VIEWS)/mau_stage_$slow_corner.lib
read_liberty -corner $slow_corner $::env(HUB_VIEWS)/mau_hub_$slow_corner.lib
read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
read_sdc constraints/mau_top.func.sdc

if {![grt::have_routes]} {
  error "route: 6_groute.odb holds no global route"
}

# Partition edges
# A short between a net and a partition's edge came back in three builds (link_side[5] against S0's
# M6 obstruction, top_route_03 to top_route_05). The router reached the pin from M7 through a via on
# the pin itself, ran the net along the M7 track on the partition's edge, and left it again by an M6
# jog whose line end reached 0.05 um into the partition. M7 is therefore blocked 0.3 um to each side
# of every vertical partition edge, and M5 in the 0.3 um outside it, so that the pins there are
# reached on M6 from outside. The global route already keeps signals off M7 over the partitions. The
# strips must exist before the first detailed route, because the router reads obstructions and pin
# access only then: strips added for a second pass in the same session were ignored (top_route_05).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip [ord::microns_to_dbu 0.3]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box xMax]] outside [list [expr {[$box xMin] - $strip}] [expr {[$box xMax] + $strip}]] {
    lappend strips [odb::dbObstruction_create $block [$tech findLayer M7] [expr {$edge - $strip}] \
      [$box yMin] [expr {$edge + $strip}] [$box yMax]]
    lappend strips [odb::dbObstruction_create $block [$tech findLayer M5] [expr {min($edge, $outside)}] \
      [$box yMin] [expr {max($edge, $outside)}] [$box yMax]]
  }
}
puts "route: [llength $strips] strips blocked beside partition edges"

# Detailed route
# The router keeps to the global route's layers, M2 to M7. Vias into cell pins stay on M1 and M2,
# as in the kit's own flow.
set_routing_layers -signal $signal_layers(top) -clock $clock_layers(top)
detailed_route -output_drc $build_dir/7_route.drc -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M2 \
  -or_seed 1 -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set first_violations $violations
puts "route: $violations violations after detailed route"

# Leftover markers
# A marker can outlast every iteration, as one spacing marker between a scan enable net and a supply
# via stack in the top's region did. The nets named in the report lose their wires and the router
# runs once more on top of the rest, which cleared it.
if {$violations} {
  set channel [open $build_dir/7_route.drc]
  set report [read $channel]
  close $channel
  set ripped {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $ripped} {
      lappend ripped $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "route: [llength $ripped] nets routed again: [lmap net $ripped {$net getName}]"
  detailed_route -output_drc $build_dir/7_route.drc -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M2 \
    -or_seed 2 -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after the second detailed route"
}

# The strips are the route's own, so they go before the database is written. The database holds
# other obstructions, the notch's among them, which stay.
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}

# Antennas
# The kit has no diode cell, so a violation can only be reported here.
set antenna_nets [check_antennas -report_file $build_dir/7_route.antennas]
puts "route: $antenna_nets nets violate the antenna rules"

# Filler cells
filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $build_dir/7_route.summary w]
puts $channel "route_violations_first_pass $first_violations"
puts $channel "route_violations $violations"
puts $channel "antenna_nets $antenna_nets"
close $channel

# A database with markers is kept aside under another name, so that make never takes it for done.
if {$violations || $antenna_nets} {
  write_db $build_dir/7_route.failed.odb
  error "route: $violations router violations, $antenna_nets antenna nets"
}
write_db $build_dir/7_route.odb
