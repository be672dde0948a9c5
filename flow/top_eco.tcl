# mau_top ECO: the partitions' clock feeds balanced on extracted parasitics by flavour swaps

source flow/platform.tcl
source flow/top_common.tcl
set build_dir $::env(TOP_BUILD)
set role $::env(ROLE)
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
foreach corner [list $slow_corner $fast_corner] {
  read_liberty -corner $corner $::env(STAGE_VIEWS)/mau_stage_$corner.lib
  read_liberty -corner $corner $::env(HUB_VIEWS)/mau_hub_$corner.lib
}
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set delay_master [$db findMaster BUFx4f$cell_suffix]
set swap_file $build_dir/8_eco.swaps

# The tree step balances the feeds on placement estimates. Routed and extracted, the top's own tree
# came out 44 ps faster than estimated and the feeds up to 22 ps slower, so the partitions' flops
# came 40 to 156 ps after the top's (top_route_02). The feeds are therefore measured again here on
# extracted parasitics and tuned by swapping delay stages between the kit's threshold-voltage
# flavours, which keeps every cell's outline and so every routed wire. Adding or removing stages
# and routing their nets again was tried on the partitions, where the incremental global route
# sent rerouted nets along M2 at up to five times their length (partition_eco_01). The swaps are
# chosen in one session and applied to a fresh copy of the routed database in a second, because
# extract_parasitics drops the router's patch wires from its session's database.

# Clock feeds
# Every partition clock pin and every partition reset register has a chain of buffers from its
# clock port. The walk goes upstream from the pin to the net that the port drives.
proc feed_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "eco: feed of [[$iterm getInst] getName] passes [$inst getName], which is no buffer"
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $chain]
}

# Delay stages stand at the head of a feed in the delay buffer, ahead of the route's own buffers.
proc delay_stages {chain} {
  global delay_master
  set stages {}
  foreach inst $chain {
    if {[$inst getMaster] ne $delay_master} {
      break
    }
    lappend stages $inst
  }
  return $stages
}

proc feed_pins {} {
  global block
  set pins [lmap register [reset_port_registers] {$register findITerm CLK}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} {
        lappend pins $iterm
      }
    }
    lappend pins [[lindex [partition_reset_chain $inst] end] findITerm CLK]
    lappend pins [[lindex [partition_reset_chain $inst config_rst_n] end] findITerm CLK]
  }
  return $pins
}

# The top's own tree starts with a chain of clock_root stages on the port net.
proc root_chain {port_name} {
  global block
  set net [[$block findBTerm $port_name] getNet]
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match clock_root_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc flavour {inst tag} {
  global db
  regexp {^(.*_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> stem
  return $stem$tag
}

if {$role eq "repair"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco.before.spef
  read_sdc constraints/mau_top.func.sdc
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/8_eco.before.spef
  }
  write_clock_report $build_dir/8_eco.clock_before
  write_top_slack $build_dir/8_eco.slack_before
  set corners [list $slow_corner $fast_corner]
  set port_clocks {}
  foreach clock [all_clocks] {
    dict set port_clocks [get_name [lindex [get_property $clock sources] 0]] [get_name $clock]
  }

  # Offsets from the top's mean at both corners, as the tree step measures them at the slow one
  proc feed_offsets {feeds} {
    global corners
    sta::worst_slack_cmd max
    set means [top_flop_means]
    set offsets {}
    dict for {pin_name feed} $feeds {
      set inst [[dict get $feed iterm] getInst]
      set clock [dict get $feed clock]
      set values {}
      foreach corner $corners {
        set insertion 0.0
        if {[[$inst getMaster] isBlock]} {
          set insertion [view_insertion [view_file $inst $corner] [[[dict get $feed iterm] getMTerm] getName]]
        }
        lappend values [expr {[pin_arrival $pin_name $clock $corner] + $insertion - [dict get $means $clock $corner]}]
      }
      dict set offsets $pin_name $values
    }
    return $offsets
  }

  set feeds {}
  foreach iterm [feed_pins] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [feed_chain $iterm] port_name chain
    dict set feeds $pin_name [dict create iterm $iterm clock [dict get $port_clocks $port_name] port $port_name \
      stages [delay_stages $chain]]
  }
  set offsets [feed_offsets $feeds]

  # Delay of one swap at each corner
  # One root stage is swapped to the slower and then to the faster flavour, and the arrival after
  # the root chain is read each time.
  set probe ""
  dict for {pin_name feed} $feeds {
    set chain [root_chain [dict get $feed port]]
    if {[llength $chain]} {
      set probe [list [dict get $feed clock] $chain]
      break
    }
  }
  if {$probe eq ""} {
    error "eco: no root stage to measure a swap on"
  }
  lassign $probe clock chain
  set stage [lindex $chain 0]
  set end_pin "[[lindex $chain end] getName]/Y"
  set original [[$stage getMaster] getName]
  foreach {name tag} [list slower $vt_tag(RVT) faster $vt_tag(SLVT)] {
    set base [lmap corner $corners {pin_arrival $end_pin $clock $corner}]
    replace_cell [get_cells [$stage getName]] [flavour $stage $tag]
    sta::worst_slack_cmd max
    set moved [lmap corner $corners {pin_arrival $end_pin $clock $corner}]
    replace_cell [get_cells [$stage getName]] $original
    set step($name) [lmap after $moved before $base {expr {abs($after - $before)}}]
    puts [format "eco: one stage to %s moves %s ps (%s)" $tag \
      [join [lmap value $step($name) {format %.1f [expr {$value * 1e12}]}] /] [join $corners /]]
  }

  # Shift of n swaps: n > 0 to the slower flavour, n < 0 to the faster
  proc shift {count} {
    global step
    if {$count >= 0} {
      return [lmap value $step(slower) {expr {$count * $value}}]
    }
    return [lmap value $step(faster) {expr {$count * $value}}]
  }

  proc residual {offsets feed_shift root_shift} {
    set worst 0.0
    foreach offset $offsets feed $feed_shift root $root_shift {
      set worst [expr {max($worst, abs($offset + $feed - $root))}]
    }
    return $worst
  }

  # Swaps for each clock
  # Swapping r root stages to the slower flavour moves the top's flops later. Each feed then takes
  # the swaps that bring its partition nearest the top's mean at both corners at once, since the
  # partitions' trees and the top's scale apart between the corners. The choice with the smallest
  # worst residual wins, and then the one with the fewest swaps.
  set plan {}
  foreach clock [lsort -unique [lmap {pin_name feed} $feeds {dict get $feed clock}]] {
    set port_name ""
    dict for {pin_name feed} $feeds {
      if {[dict get $feed clock] eq $clock} {
        set port_name [dict get $feed port]
      }
    }
    set root_stages [root_chain $port_name]
    set best ""
    for {set root -[llength $root_stages]} {$root <= [llength $root_stages]} {incr root} {
      set root_shift [shift $root]
      set worst 0.0
      set count [expr {abs($root)}]
      set moves {}
      dict for {pin_name feed} $feeds {
        if {[dict get $feed clock] ne $clock} {
          continue
        }
        set available [llength [dict get $feed stages]]
        set choice ""
        for {set swaps -$available} {$swaps <= $available} {incr swaps} {
          set left [residual [dict get $offsets $pin_name] [shift $swaps] $root_shift]
          if {$choice eq "" || $left < [lindex $choice 0] - 1e-13 ||
              (abs($left - [lindex $choice 0]) <= 1e-13 && abs($swaps) < abs([lindex $choice 1]))} {
            set choice [list $left $swaps]
          }
        }
        set worst [expr {max($worst, [lindex $choice 0])}]
        dict set moves $pin_name [lindex $choice 1]
        incr count [expr {abs([lindex $choice 1])}]
      }
      set key [list [expr {round($worst * 1e13)}] $count]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [list {*}$key $root $moves]
      }
    }
    lassign $best worst count root moves
    dict set plan $clock [list $root_stages $root $moves]
    puts [format "eco: %s root %+d swaps, worst residual %.1f ps" $clock $root [expr {$worst / 10.0}]]
  }

  # Swaps
  set swapped {}
  dict for {clock entry} $plan {
    lassign $entry root_stages root moves
    set tag [expr {$root > 0 ? $vt_tag(RVT) : $vt_tag(SLVT)}]
    foreach stage [lrange $root_stages 0 [expr {abs($root) - 1}]] {
      replace_cell [get_cells [$stage getName]] [flavour $stage $tag]
      lappend swapped $stage
    }
    dict for {pin_name swaps} $moves {
      set tag [expr {$swaps > 0 ? $vt_tag(RVT) : $vt_tag(SLVT)}]
      foreach stage [lrange [dict get $feeds $pin_name stages] 0 [expr {abs($swaps) - 1}]] {
        replace_cell [get_cells [$stage getName]] [flavour $stage $tag]
        lappend swapped $stage
      }
    }
  }
  set after [feed_offsets $feeds]

  # Setup
  # The port budgets count from the flops' mean arrival, which the root swaps may have moved, so the
  # constraints and the parasitics are read again. Only flavour swaps are allowed, as in the
  # partitions' ECO. A scan input with a long wire into the hub missed setup by 11.9 ps in
  # functional mode after the first routed top of this tree (top_route_06).
  # The resizer wants wire estimates set even where the extracted parasitics are read.
  set_parasitic_estimates
  read_sdc constraints/mau_top.func.sdc
  foreach corner $corners {
    read_spef -corner $corner $build_dir/8_eco.before.spef
  }
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [$inst getMaster]
  }
  set_dont_use $dont_use_cells
  # The resizer's global router callback needs a started incremental route.
  set_routing_layers -signal $signal_layers(top) -clock $clock_layers(top)
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_size_down -skip_buffer_removal -skip_last_gasp
  set setup_swaps 0
  foreach inst [$block getInsts] {
    set old $master_before([$inst getName])
    if {[$inst getMaster] eq $old} {
      continue
    }
    if {[[$inst getMaster] getWidth] != [$old getWidth]} {
      replace_cell [$inst getName] [$old getName]
      continue
    }
    if {$inst ni $swapped} {
      lappend swapped $inst
    }
    incr setup_swaps
  }
  puts "eco: $setup_swaps cells swapped for setup"

  dict for {pin_name values} $offsets {
    puts [format "eco: %s from the top's mean %s ps, after the swaps %s ps (%s)" $pin_name \
      [join [lmap value $values {format %+.1f [expr {$value * 1e12}]}] /] \
      [join [lmap value [dict get $after $pin_name] {format %+.1f [expr {$value * 1e12}]}] /] [join $corners /]]
  }
  write_clock_report $build_dir/8_eco.clock
  write_top_slack $build_dir/8_eco.slack_estimate

  set channel [open $swap_file w]
  foreach stage $swapped {
    puts $channel "[$stage getName] [[$stage getMaster] getName]"
  }
  close $channel
  puts "eco: [llength $swapped] delay stages swapped"
} elseif {$role eq "apply"} {
  set channel [open $swap_file]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot apply $line"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: $line would change the cell's width"
    }
    $inst swapMaster $master
    incr count
  }
  close $channel
  puts "eco: $count swaps applied"
  write_db $build_dir/8_eco.odb
} else {
  error "eco: ROLE is $role, not repair or apply"
}
