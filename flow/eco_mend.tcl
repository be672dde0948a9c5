# Slew mend after the routed ECO: stronger drivers and repeaters for the nets that its route left
# near the slew limit, and a new detailed route
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set role $::env(ROLE)
source flow/platform.tcl
source flow/$level.tcl
source flow/eco_common.tcl
set_thread_count $::env(THREADS)
file mkdir $out_dir/reports
set spef_file $out_dir/reports/eco_mend_before.spef

# The routed ECO judges its new cells' nets on estimates and then routes the whole level again, so
# a net that it made or mended can come out of that route far over its estimate. In the hub of
# partition_route_16 the copies of three buffers took their input from scan flops 67 to 72 um
# away, and those wires read 449 to 482 ps at SS once routed. This step reads the routed wires and
# mends the nets near the limit. The drivers are sized on the routed wire and the new nets are
# short, so a second full route moves them far less than the first.

if {$role eq "extract"} {
  read_db $out_dir/9_eco_route.odb
  rename_instance_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  exit
} elseif {$role ne "repair"} {
  error "eco_mend: ROLE is $role, not extract or repair"
}

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/9_eco_route.odb
rename_instance_nets
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef_file
}
set check_scenes [list [sta::find_scene $slow_corner] [sta::find_scene $fast_corner]]
write_electrical_violators $out_dir/reports/eco_mend_electrical_before.txt

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
}
set routed_guides [routed_guide_table]

set_parasitic_estimates
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
remove_fillers
global_route -start_incremental

# Nets to mend
# Only the nets whose worst load reads over 300 ps are taken. The 20 ps under the limit cover the
# drift of the full route below, which moved net6118 from 316 to 331 ps in partition_route_17 (this
# extraction and sign-off's read within 0.01 ps of each other on the hub of partition_route_16). A
# stronger size of the driver is judged on the routed wire, which a resize keeps. A net that no
# size mends gets a repeater half way from the driver to its far loads, and the loads within 20 um
# of the driver stay on the driver.
set mend_select 300.0
set sized_target 270.0
set near_distance 20.0

set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew > $mend_select} {
    lappend candidates [list $slew $net]
  }
}

set sized 0
set repeaters 0
set left 0
set mended_nets {}
foreach item [lsort -real -decreasing -index 0 $candidates] {
  lassign $item before_slew net
  set name [$net getName]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr left
    puts [format "eco_mend: %s drives %s at %.0f ps from a macro, left as it is" [$inst getName] $name $before_slew]
    continue
  }

  set chosen ""
  foreach size [stronger_sizes $original] {
    replace_cell [$inst getName] $size
    set slew [worst_load_slew $net]
    if {$slew <= $sized_target} {
      set chosen $size
      break
    }
  }
  if {$chosen ne ""} {
    incr sized
    lappend mended_nets $net
    puts [format "eco_mend: %s drives %s at %.0f ps, now %s at %.0f ps" [$inst getName] $name $before_slew \
      $chosen $slew]
    continue
  }
  replace_cell [$inst getName] $original

  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
    if {$distance > $near_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend far $iterm
      }
    }
  }
  # A BUFx4f in the driver's flavour, or LVT for an SLVT driver, which keeps the SLVT share down
  regexp {_ASAP7_75t_([A-Z]+)$} $original -> flavour
  set repeater_name "slew_mend_$repeaters"
  set master [[ord::get_db] findMaster "BUFx4f_ASAP7_75t_[expr {$flavour eq "R" ? "R" : "L"}]"]
  set distance [repeat_loads $net $far $master $repeater_name]
  incr repeaters
  lappend mended_nets $net [$block findNet "${repeater_name}_net"]
  puts [format "eco_mend: %s drives %s at %.0f ps, %d of its loads behind %s %s um away" [$inst getName] $name \
    $before_slew [llength $far] [[[$block findInst $repeater_name] getMaster] getName] $distance]
}
puts "eco_mend: [llength $candidates] nets over $mend_select ps, $sized drivers resized, $repeaters repeaters, $left left"

set changed [legalize_changed_cells before]
set dirty [dirty_nets before $mended_nets]
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_mend: [llength $changed] new or resized cells, [dict size $dirty] nets to route again"
global_route -end_incremental
puts "eco_mend: [restore_guides $routed_guides $dirty] untouched nets given back their guides"

# Every wire goes
# Routed round the kept wires, the hub's mend (28 new or resized cells) still had 383 violations at
# the 13th iteration of its detailed route after 60 minutes, and its late iterations ran on one
# thread, while the full route of the routed ECO (49 cells) had 68 at that iteration. So, as in the
# routed ECO, every signal and clock wire is taken up and the level is routed again along its
# guides.
set taken_up 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken_up
  }
}
puts "eco_mend: $taken_up wires taken up for a full detailed route"

set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
detailed_route -output_drc $out_dir/reports/eco_mend_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_mend: $violations violations after detailed route"

filler_placement $fill_cells
check_placement -verbose
global_connect

set channel [open $out_dir/reports/eco_mend_summary.txt w]
puts $channel "eco_mend_nets [llength $candidates]"
puts $channel "eco_mend_cells [llength $changed]"
puts $channel "eco_mend_violations $violations"
close $channel
if {$violations > 0} {
  error "eco_mend: $violations routing violations remain"
}
write_db $out_dir/9_eco_mend.odb
