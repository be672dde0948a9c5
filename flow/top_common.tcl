# Procedures shared by the top's steps from placement on

# Worst and total slack at both corners, in ps, one figure a line
proc write_top_slack {file} {
  global slow_corner fast_corner
  set lines {}
  foreach corner [list $slow_corner $fast_corner] {
    set scene [sta::find_scene $corner]
    lappend lines [format "setup_wns_ps_%s %.1f" $corner [expr {[sta::worst_slack_scene $corner max] * 1e12}]]
    lappend lines [format "setup_tns_ps_%s %.1f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    lappend lines [format "hold_wns_ps_%s %.1f" $corner [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    lappend lines [format "hold_tns_ps_%s %.1f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Setup paths at the slow corner, hold paths at the fast one, electrical limits and area
proc write_top_paths {file} {
  global slow_corner fast_corner
  report_checks -path_delay max -scenes $slow_corner -group_path_count 12 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} > $file
  report_checks -path_delay min -scenes $fast_corner -group_path_count 12 -endpoint_path_count 1 \
    -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  tee -append -quiet -file $file {report_design_area}
}

# Partition insertion delay
# The timing view gives each clock pin the partition's own tree as max_clock_tree_path, and its
# rise value at the slow corner is the figure we balance against. It is not the mean of the
# partition's flops: the routed stage reads 255 ps against a mean of 257 ps, the routed hub 431 ps
# against 351 ps, near its latest port register.
proc view_insertion {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock tree: $file is not in ps"
  }
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    error "clock tree: $file has no pin $pin"
  }
  set at [string first "max_clock_tree_path" $text $at]
  if {$at < 0 || ![regexp -start $at {values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "clock tree: $file gives $pin no max_clock_tree_path"
  }
  return [expr {$value * 1e-12}]
}

proc view_file {inst corner} {
  set master [[$inst getMaster] getName]
  if {$master eq "mau_hub"} {
    return $::env(HUB_VIEWS)/mau_hub_$corner.lib
  }
  return $::env(STAGE_VIEWS)/${master}_$corner.lib
}

# Clock arrivals
# Both are midway between early and late, as the port budgets count them.
proc top_flop_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend sums $corner $time
      }
    }
    dict for {corner times} $sums {
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

proc pin_arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "clock tree: no $clock arrival at $pin_name"
  }
  return [dict get $arrivals $clock $corner]
}

# Clock report: the top's registers and every partition clock pin, at both corners. A partition's
# flops arrive at its pin's arrival plus the insertion that its view gives.
proc write_clock_report {file} {
  global slow_corner fast_corner
  sta::worst_slack_cmd max
  set lines {}
  set means [top_flop_means]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner [list $slow_corner $fast_corner] {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "flops %s %s count %d insertion_min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" \
        $clock $corner [llength $times] [expr {$low * 1e12}] [expr {[dict get $means $clock $corner] * 1e12}] \
        [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [lindex [get_pins -quiet $pin_name] 0]
      if {$pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      foreach clock [dict keys $means] {
        foreach corner [list $slow_corner $fast_corner] {
          if {[catch {pin_arrival $pin_name $clock $corner} arrival]} {
            continue
          }
          set insertion [view_insertion [view_file $inst $corner] [[$iterm getMTerm] getName]]
          lappend lines [format "partition %s %s %s pin_ps %.1f view_insertion_ps %.1f flops_ps %.1f from_top_mean_ps %+.1f" \
            $pin_name $clock $corner [expr {$arrival * 1e12}] [expr {$insertion * 1e12}] \
            [expr {($arrival + $insertion) * 1e12}] [expr {($arrival + $insertion - [dict get $means $clock $corner]) * 1e12}]]
        }
      }
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# The register that drives a partition's rst_n pin (or its config_rst_n pin), with the inverters or
# buffers between them. The pin must be the only load of its net, so that the register serves this
# pin alone; the register's own output also carries its scan chain.
proc partition_reset_chain {inst {pin_name rst_n}} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "[$inst getName] has no $pin_name pin"
  }
  set net [$pin getNet]
  if {[llength [$net getITerms]] != 2} {
    error "[$inst getName]/$pin_name: [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads, not one"
  }
  set chain {}
  while {$net ne "NULL" && [llength $chain] < 4} {
    set driver [[$net getFirstOutput] getInst]
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      return $chain
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "[$inst getName]/$pin_name is not driven by a register of its own"
}

# The registers that take the reset ports at D, past their port and hold buffers: rst_n's in the clk
# domain and cfg_rst_n's in the cfg_clk domain. Each is a port register for sign-off's port skew,
# and each stands where the reset logic is, far from its clock port: on the top's register trees
# the core one came 73.4 ps after the mean of the clk flops at SS (signoff_top_14), and the ring one
# 86.5 ps after the cfg_clk mean once the trees' leaf drivers stood at their registers
# (top_trial_13, the tree step's estimate). They
# therefore take feeds of their own, as the partitions' reset registers do.
proc reset_port_registers {} {
  set registers {}
  foreach port_name {rst_n cfg_rst_n} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "the top has no $port_name port"
    }
    # Through port, hold and repair buffers only; other gates that read the port are left aside.
    set found {}
    set queue [list [$bterm getNet]]
    for {set visited 0} {[llength $queue] && $visited < 64} {incr visited} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        if {$load eq [$net getFirstOutput]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $found] != 1} {
      error "$port_name reaches [llength $found] registers through buffers, not one"
    }
    set register [lindex $found 0]
    lappend registers $register
  }
  return $registers
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Free grid of the channels
# A grid cell is free where the top has rows, so a chain of buffers runs where they can stand:
# through the channels, the corridor and the top's region, never over a partition or the notch.
proc build_free_grid {} {
  global free grid_step
  set grid_step 1.0
  array unset free
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set j [expr {int(floor(([um [$box yMin]] + [um [$box yMax]]) / 2 / $grid_step))}]
    for {set i [expr {int(ceil([um [$box xMin]] / $grid_step))}]} {($i + 1) * $grid_step <= [um [$box xMax]]} {incr i} {
      set free($i,$j) 1
    }
  }
}

proc nearest_free {x y} {
  global free grid_step
  set i0 [expr {int(floor($x / $grid_step))}]
  set j0 [expr {int(floor($y / $grid_step))}]
  for {set radius 0} {$radius < 20} {incr radius} {
    for {set di -$radius} {$di <= $radius} {incr di} {
      for {set dj -$radius} {$dj <= $radius} {incr dj} {
        if {max(abs($di), abs($dj)) == $radius && [info exists free([expr {$i0 + $di}],[expr {$j0 + $dj}])]} {
          return [list [expr {$i0 + $di}] [expr {$j0 + $dj}]]
        }
      }
    }
  }
  error "no free grid cell within 20 um of $x $y"
}

# Breadth-first search from one start cell over the free cells
proc search_from {start} {
  global free
  upvar #0 feed_parent parent
  array unset parent
  set parent([join $start ,]) ""
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] i j
    incr head
    foreach {di dj} {0 -1 0 1 -1 0 1 0} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists free($next)] && ![info exists parent($next)]} {
        set parent($next) "$i,$j"
        lappend queue [list [expr {$i + $di}] [expr {$j + $dj}]]
      }
    }
  }
}

# Buffer points along the searched path from the start to a goal cell, one every spacing um
proc feed_points {goal spacing} {
  global grid_step
  upvar #0 feed_parent parent
  set key [join $goal ,]
  if {![info exists parent($key)]} {
    error "no free path to grid cell $key"
  }
  set path {}
  while {$key ne ""} {
    set path [linsert $path 0 $key]
    set key $parent($key)
  }
  set points {}
  set step 0
  foreach key $path {
    lassign [split $key ,] i j
    if {$step % int($spacing / $grid_step) == 0} {
      lappend points [list [expr {($i + 0.5) * $grid_step}] [expr {($j + 0.5) * $grid_step}]]
    }
    incr step
  }
  lassign [split [lindex $path end] ,] i j
  set last [list [expr {($i + 0.5) * $grid_step}] [expr {($j + 0.5) * $grid_step}]]
  if {[llength $points] > 1 && [expr {($step - 1) % int($spacing / $grid_step)}] < int(10 / $grid_step)} {
    set points [lrange $points 0 end-1]
  }
  lappend points $last
  return $points
}

proc port_location {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_point {port_name} {
  global grid_step
  lassign [nearest_free {*}[port_location $port_name]] i j
  return [list [expr {($i + 0.5) * $grid_step}] [expr {($j + 0.5) * $grid_step}]]
}

# Chains of clock buffers
# One buffer at each point, in series from the upstream net, with the loads moved to the last one.
# A chain along a route takes BUFx12. Delay stages, which stand together and drive only the next
# stage, take the smaller delay buffer: 13 root stages and the heads of ten feeds in BUFx12 beside
# the clock ports made the top's worst supply drop there (top_signoff_02).
# A net never takes its buffer's name, because SPEF readers then take its nodes for the buffer's pins.
proc insert_chain {prefix upstream loads points {master ""}} {
  global block buffer_master chain_count
  if {![info exists chain_count]} {
    set chain_count 0
  }
  if {$master eq ""} {
    set master $buffer_master
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set made {}
  set net $upstream
  foreach point $points {
    lassign $point x y
    set name "${prefix}_$chain_count"
    incr chain_count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [expr {[ord::microns_to_dbu $y] - $height / 2}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $made
}

proc remove_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}
