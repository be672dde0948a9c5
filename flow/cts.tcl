# Clock tree: register tree, SRAM clock pins on its leaves, port budgets, setup and hold repair
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/4_place.odb
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

set_parasitic_estimates
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
set_dont_use $dont_use_cells

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs well before the flops.
# We build the register tree alone and give the SRAMs leaves of their own afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Register tree
# BUFx12 throughout, with clock wires estimated on M5, keeps the insertion near 300 ps. Leaf
# clusters of 24 flops over 40 um left 68 to 70 ps of slew at a few flops at TT once routed, over
# the 60 ps limit, so the clusters are kept to 16 flops over 30 um.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list [list BUFx12$cell_suffix] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -balance_levels
repair_clock_nets

# Wide leaves and branches
# The clusters keep to 16 flops but not always to their 30 um: a gated branch's flops lie wherever
# their data logic is placed, and the hub's queue rows and input-buffer entries gave leaves up to
# 75 um across. One such leaf, 21 x 43 um, read 64.5 ps of clock slew at TT once routed
# (signoff_hub_07), while every stage leaf, none over 46 um, stayed under 39 ps. A leaf whose sinks
# span more than 45 um (width plus height) is split in two across its longer side, and the new
# half gets a buffer of the same kind from the same parent net, at its sinks' centre.
# A branch above the leaves is split the same way when its leaf buffers span more than 100 um. The
# hub's queue head branch, one BUFx12 to ten leaf buffers over 134 um, was estimated at 73 ps of
# slew here but read 249 ps at TT once routed, which made its 70 flops 85 ps late at FF and cost
# three hold buffers on a scan input (release_signoff_02). Branches of 80 to 100 um read 60 to 87 ps.
set split_limit(leaf) [expr {45 * $units}]
set split_limit(branch) [expr {100 * $units}]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops [list $iterm $x $y]
    } elseif {[string match BUF* [$master getName]]} {
      lappend buffers [list $iterm $x $y]
    }
  }
  if {[llength $flops] >= 2} {
    set kind leaf
    set sinks $flops
  } elseif {[llength $buffers] >= 4} {
    set kind branch
    set sinks $buffers
  } else {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_limit($kind)} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set leaf_buffer [$driver getInst]
  set parent ""
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      set parent [$leaf_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clock_split_$split_leaves"]
  set half [odb::dbNet_create $block "clock_split_leaf_$split_leaves"]
  $half setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $half
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $half
    set x [expr {$x + $sink_x / [llength $moved]}]
    set y [expr {$y + $sink_y / [llength $moved]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s %s split, %d of its %d sinks over %.1f x %.1f um moved to %s" $kind [$net getName] \
    [llength $moved] [llength $sinks] [expr {double($width) / $units}] [expr {double($height) / $units}] [$half getName]]
  incr split_leaves
}
puts "clock tree: $split_leaves wide leaves and branches split"
detailed_placement

# SRAM clock pins on the leaves
# A leaf qualifies when it clocks flops and its path up to the clock port passes buffers only, so
# no SRAM lands behind a clock gate or on the delay chain of the gates' own tree.
proc ungated_leaf {net port_net} {
  set seen 0
  while {$seen < 32} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    incr seen
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
}
# Each macro gets a leaf buffer of its own, driven from the net above its nearest leaf, so it
# arrives with that leaf's flops. Hung on the leaf itself, a bank's two clock pins and their wire
# pushed the leaf's slew to 74 ps at TT, over the 60 ps limit.
set sram_pins_of {}
foreach item $sram_clock_pins {
  lassign $item iterm port_net
  dict lappend sram_pins_of [[$iterm getInst] getName] $item
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12$cell_suffix]
set sram_leaves 0
dict for {macro items} $sram_pins_of {
  set x 0
  set y 0
  foreach item $items {
    lassign $item iterm port_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $items]}]
    set y [expr {$y + $pin_y / [llength $items]}]
  }
  set best {}
  set best_distance 1e30
  foreach net $leaves {
    if {![ungated_leaf $net $port_net]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no ungated leaf for $macro"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      set parent [$leaf_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "clock_sram_$sram_leaves"]
  set net [odb::dbNet_create $block "clock_sram_leaf_$sram_leaves"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }

  # Beside the macro's clock pins, outside its halo; legalized below
  set macro_inst [$block findInst $macro]
  set macro_box [$macro_inst getBBox]
  set buffer_x [expr {int($x)}]
  if {$x <= [$macro_box xMin] + 2 * $units} {
    set buffer_x [expr {[$macro_box xMin] - 4 * $units}]
  } elseif {$x >= [$macro_box xMax] - 2 * $units} {
    set buffer_x [expr {[$macro_box xMax] + 2 * $units}]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on its own leaf %s, under %s, %.1f um from the leaf it replaces" $macro \
    [$net getName] [$parent getName] [expr {double($best_distance) / $units}]]
  incr sram_leaves
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Gated branches
# The tree builder balances every clock gate against the register tree at once, so a gate with a
# small branch clocked its flops up to 100 ps before the free flops in the hub, and hold repair then
# ran out of room. We delay each early gate's clock input by whole BUFx12 stages, to bring the mean
# of its flops within half a stage of the free flops' mean at the slow corner.
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

set stage_delay 30e-12
set gate_delays {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set groups {}
  set gate_of_net {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $slow_corner]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $gate_of_net $net]} {
      set gate [clock_gate_above $net]
      dict set gate_of_net $net [expr {$gate eq "" ? "-" : [$gate getName]}]
    }
    dict lappend groups [dict get $gate_of_net $net] [dict get $corners $slow_corner]
  }
  if {![dict exists $groups -]} {
    continue
  }
  set free [dict get $groups -]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  dict for {gate times} $groups {
    if {$gate eq "-"} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set stages [expr {int(round(($free_mean - $mean) / $stage_delay))}]
    if {$stages <= 0} {
      continue
    }
    dict set gate_delays $gate $stages
    puts [format "clock tree: %s %s early by %.1f ps, %d stages" $clock $gate \
      [expr {($free_mean - $mean) * 1e12}] $stages]
  }
}
# insert_buffer crashed naming its buffer here, so the stages are made in the database.
set added 0
set delay_master [[ord::get_db] findMaster BUFx12$cell_suffix]
dict for {gate stages} $gate_delays {
  set inst [$block findInst $gate]
  set clock_iterm [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "clock_gate_delay_$added"]
    set net [odb::dbNet_create $block "clock_gate_delay_$added"]
    $net setSigType CLOCK
    set upstream [$clock_iterm getNet]
    $clock_iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
global_connect
puts "clock tree: $added delay stages ahead of [dict size $gate_delays] clock gates"
if {$added} {
  detailed_placement
  estimate_parasitics -placement
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
}
report_cts -out_file $out_dir/reports/cts_tree.txt
write_slack_summary $out_dir/reports/cts_slack_tree.txt tree
write_timing_paths $out_dir/reports/cts_timing_tree.txt

# Repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp

# Hold
# The margin covers the 4 to 6 ps by which flat timing across the hierarchy reads worse. The kit's HB
# delay cells are barred with the other small drives, and we free them here alone, because each
# SRAM input needs about 50 ps and the scan paths need a few ps each.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 6 -max_utilization 80 -max_buffer_percent 50
set_dont_use $dont_use_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
write_slack_summary $out_dir/reports/cts_slack.txt cts
write_timing_paths $out_dir/reports/cts_timing.txt
report_clock_skew -setup -digits 1 > $out_dir/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $out_dir/reports/cts_skew.txt
write_clock_arrivals $out_dir/reports/cts_clock_arrival.txt
report_design_area

# Supplies of the tree, delay and repair buffers
global_connect
write_db $out_dir/5_cts.odb
