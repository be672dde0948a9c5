# Procedures of the routed ECO steps

# Net names as in the final step, so that the extracted file annotates every net
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

proc write_electrical_violators {file} {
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

# Worst slew at a net's loads over the slow and fast scenes in check_scenes
proc worst_load_slew {net} {
  global check_scenes
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $check_scenes max 0 3])}]
      }
    }
  }
  return $worst
}

# Stronger sizes of the same cell and flavour, weakest first
proc stronger_sizes {master_name} {
  global dont_use_cells
  if {![regexp {^(.+)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master_name -> stem own suffix]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $name -> other_stem drive other_suffix]} {
        continue
      }
      if {$other_stem ne $stem || $other_suffix ne $suffix || $drive <= $own} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend sizes [list $drive $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $sizes] {lindex $item 1}]
}

# A repeater of the given master takes the listed loads of a net and stands half way from the
# driver to their centre. Returns that distance in um.
proc repeat_loads {net loads master repeater_name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set repeater [odb::dbInst_create $block $master $repeater_name]
  set repeated_net [odb::dbNet_create $block "${repeater_name}_net"]
  $repeated_net setSigType [$net getSigType]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + double($load_x) / [llength $loads]}]
    set y [expr {$y + double($load_y) / [llength $loads]}]
    $iterm disconnect
    $iterm connect $repeated_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated_net
  $repeater setLocation [expr {int(($driver_x + $x) / 2)}] [expr {int(($driver_y + $y) / 2)}]
  $repeater setPlacementStatus PLACED
  return [format "%.1f" [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2.0 / [$block getDbUnitsPerMicron]}]]
}

# Guides of the route
# With overflow left in the design, the incremental global route also reroutes nets that cross the
# overflow, though no pin of theirs changed. Each net's guides are kept before the edits and given
# back afterwards to every net that is not routed again.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc routed_guide_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set table [$net getName] [guide_list $net]
    }
  }
  return $table
}

proc restore_guides {table dirty} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name guides} $table {
    if {[dict exists $dirty $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsort [guide_list $net]] eq [lsort $guides]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    # A new guide goes to the head of the net's list, so they are made last first.
    foreach item [lreverse $guides] {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    incr restored
  }
  return $restored
}

# Legalizes the new and resized cells with every other cell locked, and returns them. A new cell
# keeps one free site on each side: in the hub built for the cut MEM_WRITE's rules the legalizer put
# one right beside a scan flop, and the router then found no access point on that flop's SI pin
# (DRT-1231) and stopped.
proc legalize_changed_cells {before_name} {
  upvar $before_name before
  set block [ord::get_db_block]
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
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Nets that touch a new, resized or moved cell, and the nets given, by name
proc dirty_nets {before_name nets} {
  upvar $before_name before
  set block [ord::get_db_block]
  set dirty [dict create]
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
  foreach net $nets {
    dict set dirty [$net getName] $net
  }
  return $dirty
}
