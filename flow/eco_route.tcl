# Routed ECO: drivers for slew, clock branches and buffers for hold on extracted parasitics, then a new detailed route
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set role $::env(ROLE)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)
file mkdir $out_dir/reports
set spef_file $out_dir/reports/eco_route_before.spef

# The swap ECO keeps every wire, so it cannot mend a slew miss on a long wire or a hold miss on a
# scan connection with no cell between its flops (hub, -1.6 ps at FF in signoff_hub_08, behind a
# split clock leaf). This step resizes or copies the drivers of slew misses and adds hold cells
# where the extracted parasitics show misses, legalizes them with every other cell locked, and
# routes the design again from its guides.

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

# Guides of the route
# With overflow left in the design, the incremental global route also reroutes nets that cross the
# overflow, though no pin of theirs changed. In the hub built for the cut MEM_WRITE's rules it gave
# 1,564 untouched nets new wires; one of them (net6116) went from 124 to 353 um of guides and
# 26.8 to 71.7 fF, and setup went from +5 to -208 ps (signoff_hub_15). Each net's guides are kept
# here and given back to every net that this step does not route again, so that the detailed router
# follows the routed design's guides everywhere but at the changed cells.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
set routed_guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_guides [$net getName] [guide_list $net]
  }
}

set_parasitic_estimates
set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
remove_fillers
global_route -start_incremental

# Slew on the routed wires
# The route's repair saw estimated wires, and once extracted a few nets still miss the limits behind
# their own driver: small buffers on long two-pin wires, a BUFx10 with 107 loads spread over the
# stage (41 of its 42 slew pins), and one clock leaf whose far flops read 63 ps at TT. A routed ECO
# that ran repair_design here put repeaters part way along such wires, left weak gates driving the
# first stretch, and lost 239 ps of setup (partition_eco_03). Here only the failing net's driver
# changes. It takes a stronger size of the same cell, judged on the routed wire, and where no size
# meets the limit, a copy of it takes the half of the loads on the far side of their spread.
set slew_target 290.0
set clock_slew_target 56.0
set check_scenes [list [sta::find_scene $slow_corner] [sta::find_scene $fast_corner]]
set rerouted_nets {}

# The fast corner counts too: the stage's far loads of the BUFx10 read 366 ps there and 351 at SS.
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

# A copy of the driver, fed from the driver's input net, takes the loads on the far side of their
# spread, and stands at their centre.
proc split_loads {net copy_name} {
  global block rerouted_nets
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set middle [lindex $sorted $half $axis]
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set moved [expr {$driver_position < $middle ? $high : $low}]

  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block "${copy_name}_net"]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set x 0.0
  set y 0.0
  foreach load $moved {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $copy_net
    set x [expr {$x + double($load_x) / [llength $moved]}]
    set y [expr {$y + double($load_y) / [llength $moved]}]
  }
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  lappend rerouted_nets $net

  # The copy's input wire runs from its input net to the far loads. The hub's copy stood 48.6 um from
  # an SDFHx1 whose output load went from 5.4 to 17.2 fF, and the path through that flop missed
  # setup by 61.9 ps after routing; the stage's copy, 16 um from a NAND2x1, cost nothing. A driver
  # that stands farther than 30 um from the copy takes the strongest size of its own cell.
  set feeder [[$input getNet] getFirstOutput]
  if {$feeder ne "NULL"} {
    set feeder_inst [$feeder getInst]
    lassign [$feeder_inst getLocation] feeder_x feeder_y
    set distance [expr {double(abs(int($x) - $feeder_x) + abs(int($y) - $feeder_y)) / [$block getDbUnitsPerMicron]}]
    set sizes [stronger_sizes [[$feeder_inst getMaster] getName]]
    if {$distance > 30 && [llength $sizes]} {
      replace_cell [$feeder_inst getName] [lindex $sizes end]
      puts [format "eco_route: %s feeds the copy %s from %.1f um, now %s" [$feeder_inst getName] $copy_name \
        $distance [lindex $sizes end]]
    }
  }
  return [list [llength $moved] [llength $loads]]
}

# A long wire with few loads gets a repeater half way from its driver to its loads, and a small
# driving buffer takes the size of the repeater.
proc repeat_net {net repeater_name} {
  global block rerouted_nets
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  regexp {(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix
  set master [[ord::get_db] findMaster BUFx4f$suffix]
  if {[string match BUFx2_* [[$inst getMaster] getName]] || [string match BUFx3_* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] [$master getName]
  }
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
  lappend rerouted_nets $net
  return [format "%.1f" [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / [$block getDbUnitsPerMicron]}]]
}

set sized 0
set copies 0
set repeaters 0
set left 0
# Nets to mend
# In the stage a net is mended once its worst load slew at either corner exceeds the target, not only
# once it breaks the limit, because the detailed route that follows moves nets that this step does
# not touch. In the stage built for the held table's waiting flags, net3945 read 314.7 ps before
# that route and 321.5 ps after it (partition_route_10), and its loads were the only pins over the
# limit. The hub mends only the nets over the 320 ps limit: with every net over the target mended
# (79 new or resized cells), its full detailed route still had 461 violations after 16 iterations
# (partition_route_14); with the nets over the limit only (49 cells) the same route reached 0 in 33
# iterations (hub_eco_trial_01). Its congestion map reads 80 to 100% over most of the die, so every
# cell added to it costs the router. A mended net is still sized down to the target.
set eco_slew_select [dict get {mau_stage 290.0 mau_hub 320.0} $level]
puts [format "eco_route: nets over %.0f ps are mended, each to %.0f ps" $eco_slew_select $slew_target]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew > $eco_slew_select} {
    lappend candidates [list $slew $net]
  }
}
set failing {}
foreach item [lsort -real -decreasing -index 0 $candidates] {
  dict set failing [[lindex $item 1] getName] [lindex $item 1]
}
dict for {name net} $failing {
  set inst [[$net getFirstOutput] getInst]
  set before_slew [worst_load_slew $net]
  set original [[$inst getMaster] getName]
  set chosen ""
  foreach size [stronger_sizes $original] {
    replace_cell [$inst getName] $size
    if {[worst_load_slew $net] <= $slew_target} {
      set chosen $size
      break
    }
  }
  if {$chosen ne ""} {
    incr sized
    puts [format "eco_route: %s drives %s at %.0f ps, now %s at %.0f ps" [$inst getName] $name $before_slew \
      $chosen [worst_load_slew $net]]
    continue
  }
  replace_cell [$inst getName] $original

  # A macro's output stays. A copy takes one input, so only buffers and inverters are copied; a gate
  # that no size mends gets a repeater for all its loads. In the hub, _37108_ drove _14261_ at 335 ps
  # with no stronger size of its cell, and was left over the limit (partition_route_11).
  if {[[$inst getMaster] isBlock]} {
    incr left
    puts [format "eco_route: %s drives %s at %.0f ps, and no size mends it" [$inst getName] $name $before_slew]
    continue
  }
  if {[llength [$net getITerms]] < 5 || ![regexp {^(BUF|INV)} $original]} {
    set distance [repeat_net $net "slew_repeater_$repeaters"]
    incr repeaters
    puts [format "eco_route: %s drives %s at %.0f ps, repeated half way along its %s um" [$inst getName] $name \
      $before_slew $distance]
    continue
  }
  lassign [split_loads $net "slew_split_$copies"] moved loads
  incr copies
  puts [format "eco_route: %s drives %s at %.0f ps, %d of its %d loads moved to a copy" [$inst getName] $name \
    $before_slew $moved $loads]
}

# Clock leaves
# Sign-off holds flop clock pins to 60 ps at TT, and this session keeps to the slow and fast
# corners. A leaf whose slew is mostly its routed wire's reads nearly the same at both: the stage's
# worst, a gated leaf of 16 flops over 20 x 16.5 um with 39 um of its wire on M3, read 63.2 ps at TT
# and 64.5 ps at SS, and the next one 47.0 and 49.7 ps. A leaf over 56 ps at SS or FF is split like
# a signal net, which leaves 4 ps for the difference between this extraction and sign-off's.
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks < 4} {
    continue
  }
  set before_slew [worst_load_slew $net]
  if {$before_slew <= $clock_slew_target} {
    continue
  }
  set driver_name [[[$net getFirstOutput] getInst] getName]
  lassign [split_loads $net "clock_slew_split_$leaf_copies"] moved loads
  incr leaf_copies
  puts [format "eco_route: clock leaf %s of %s at %.1f ps, %d of its %d sinks moved to a copy" [$net getName] \
    $driver_name $before_slew $moved $loads]
}
puts "eco_route: $sized drivers resized, $copies signal and $leaf_copies clock drivers copied, $repeaters repeaters, $left nets left for slew"

# Clock branches
# The global route detours some clock nets round congestion. In the hub built for the cut
# MEM_WRITE's rules, clknet_4_3__leaf_clk_regs ran 137 um of wire over sinks 53 um apart, its wire to
# clkbuf_leaf_22_clk_regs took 51.8 ps at SS against 1.7 ps to its nearest sink, and that leaf's
# flops, port registers among them, came up to 54 ps after the mean (port skew, signoff_hub_15). A
# clock net whose latest sink's wire is more than 40 ps slower than its earliest sink's, four fifths
# of sign-off's 50 ps port skew, is split like a slow leaf: a copy of its driver takes the half of
# the sinks on the far side of their spread, and its new net is routed afresh. The stage's worst,
# 36.3 ps on clknet_5_2__leaf_clk_regs, passed sign-off's port skew.
set branch_spread_limit 40.0
proc wire_spread {net} {
  set driver [$net getFirstOutput]
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set start [get_property $driver_pin arrival_max_rise]
  set earliest ""
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq "" || $start eq ""} {
      continue
    }
    set wire [expr {$arrival - $start}]
    if {$earliest eq "" || $wire < $earliest} {
      set earliest $wire
    }
    if {$latest eq "" || $wire > $latest} {
      set latest $wire
    }
  }
  if {$earliest eq ""} {
    return 0.0
  }
  return [expr {$latest - $earliest}]
}
set branch_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver_inst [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]] || [llength [$net getITerms]] < 3} {
    continue
  }
  set spread [wire_spread $net]
  if {$spread <= $branch_spread_limit} {
    continue
  }
  lassign [split_loads $net "clock_branch_split_$branch_copies"] moved loads
  incr branch_copies
  puts [format "eco_route: clock net %s of %s spreads %.1f ps over its sinks' wires, %d of its %d sinks moved to a copy" \
    [$net getName] [$driver_inst getName] $spread $moved $loads]
}
puts "eco_route: $branch_copies clock branches split"

# Feedthrough runs
# A stage's feedthrough bit is one buffer at its ft_i pin driving the run to ft_o (mau_stage.tcl).
# In the stage built for the held table's waiting flags one run came out with 53 fF and 208 ps of
# wire delay, against 27 fF and 24 ps for its neighbour, and missed its budget by 21.4 ps on the
# extracted wires. A run that misses setup here gets a repeater of its driver's size half way
# along, which the router then connects.
set feed_repeaters 0
foreach bterm [$block getBTerms] {
  if {![string match ft_o_* [$bterm getName]]} {
    continue
  }
  set paths [find_timing_paths -to [get_ports [$bterm getName]] -path_delay max]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The port keeps its net, which the repeater now drives, and the run's buffer drives a new net into
  # the repeater. The netlist names a port's net after the port: with the port moved to a new net
  # instead, the written netlist joined the old net to the port by name, and sign-off found two
  # drivers on ft_o_data[180] and a loop through the repeater (stage_probe of partition_route_10).
  set repeater_name "feed_repeater_$feed_repeaters"
  set repeater [odb::dbInst_create $block [$inst getMaster] $repeater_name]
  set feed_net [odb::dbNet_create $block "${repeater_name}_in"]
  $feed_net setSigType [$net getSigType]
  $driver disconnect
  $driver connect $feed_net
  [$repeater findITerm A] connect $feed_net
  [$repeater findITerm Y] connect $net
  $repeater setLocation [expr {($driver_x + $port_x) / 2}] [expr {($driver_y + $port_y) / 2}]
  $repeater setPlacementStatus PLACED
  lappend rerouted_nets $net $feed_net
  incr feed_repeaters
  puts [format "eco_route: %s misses setup by %.1f ps, repeated half way by %s" [$bterm getName] \
    [expr {-$slack}] [[$inst getMaster] getName]]
}
puts "eco_route: $feed_repeaters feedthrough runs repeated"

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

# Without a new or resized cell the routed database stands as it is.
set added 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] || [$inst getMaster] ne [lindex $before([$inst getName]) 0]} {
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
  puts "eco_route: no cell needed, the routed database is kept"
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

# A new cell keeps one free site on each side. In the hub built for the cut MEM_WRITE's rules the
# legalizer put one right beside a scan flop, and the router then found no access point on that
# flop's SI pin (DRT-1231) and stopped.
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

# Wires of every net that touches a new, resized or moved cell, or that gave loads to a copy, are
# taken up, so that the router connects them again.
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
foreach net $rerouted_nets {
  dict set dirty [$net getName] $net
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

set restored 0
dict for {name guides} $routed_guides {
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
puts "eco_route: $restored untouched nets given back their guides"

# Every wire goes
# The detailed router keeps a routed net's wires and mends round them, and a new or moved cell
# beside them can leave a pin with no access point: the stage's routed ECO with 36 new or resized
# cells stopped on DRT-1231 at g_lane[0].u_alu.phv_value[42]_reg/D, on a net it had not touched,
# and the hub's, before the padding above, at candidate_tag[1253]_reg/SI. Mending round the kept wires
# also took 100 minutes in the stage and 140 in the hub, against 74 and 94 for the route from
# nothing. So every signal and clock wire is taken up, and the level is routed again in full along
# the guides of its route, which differ only at the changed cells.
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
puts "eco_route: $taken_up wires taken up for a full detailed route"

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
