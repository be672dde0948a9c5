# Last ECO on the routed partition: threshold-voltage swaps for setup and for hold, which keep every wire
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set role $::env(ROLE)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)
file mkdir $out_dir/reports
set swap_file $out_dir/reports/eco_swap_final.txt

# The routed ECO routes the level again, and its paths come out a few picoseconds other than
# before it: the stage's worst went from +5 ps after the swap ECO to -3.0 ps after the routed ECO
# (partition_route_13, key_select[21]_reg to g_hash[0].u_hash.partial_e1[24]_reg, a path of RVT
# gates). The swap ECO's setup repair therefore runs once more on the routed ECO's extracted
# wires. A swap keeps the cell's outline and pins, so no wire changes. As in the swap ECO, the
# choice is made in one session and applied to a fresh copy of the database in another, because
# extraction drops the router's patch wires from the session's database. A level in ECO_MEND_LEVELS
# starts from its slew mend (SWAP_SOURCE).

if {$role eq "repair"} {
  read_libraries [list $slow_corner $fast_corner]
  read_db $out_dir/$::env(SWAP_SOURCE).odb
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  # Net names as in the final step, so that the extracted file annotates every net
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_dont_use $dont_use_cells

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/reports/eco_swap_before.spef
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out_dir/reports/eco_swap_before.spef
  }
  write_slack_summary $out_dir/reports/eco_swap_slack_before.txt eco_swap_before
  set hold_before [sta::worst_slack_cmd min]

  foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getMaster]
  }

  # The resizer's global router callback needs a started incremental route.
  set_parasitic_estimates
  set_routing_layers -signal $signal_layers(partition) -clock $clock_layers(partition)
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_size_down -skip_buffer_removal -skip_last_gasp

  # The same cell at the next slower threshold voltage, or "" where there is none
  proc slower_vt_master {master} {
    set name [$master getName]
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
      if {[string match *$from $name]} {
        set slower [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
        if {$slower ne "NULL" && [$slower getWidth] == [$master getWidth]} {
          return $slower
        }
        return ""
      }
    }
    return ""
  }
  # The same cell in each other threshold voltage
  proc vt_masters {master} {
    set name [$master getName]
    set base [regsub {_ASAP7_75t_(SL|L|R)$} $name ""]
    set masters {}
    foreach suffix {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL} {
      set other [[ord::get_db] findMaster $base$suffix]
      if {"$base$suffix" ne $name && $other ne "NULL" && [$other getWidth] == [$master getWidth]} {
        lappend masters $other
      }
    }
    return $masters
  }
  set swap_setup_margin_ps 5.0
  set swap_setup_margin [expr {$swap_setup_margin_ps * 1e-12}]
  # Where a hold miss stays, a second pass lets a path keep as little as this much setup slack.
  set swap_setup_floor_ps 1.0

  # A swap that changed a cell's width is taken back, and so is every swap on a path that now
  # misses hold or holds less than before.
  set reverted 0
  foreach inst [$block getInsts] {
    set old $before([$inst getName])
    if {[$inst getMaster] ne $old && [[$inst getMaster] getWidth] != [$old getWidth]} {
      replace_cell [$inst getName] [$old getName]
      incr reverted
    }
  }
  if {[sta::worst_slack_cmd min] < min(0.0, $hold_before)} {
    # Names first: a timing update invalidates the paths that find_timing_paths returned.
    set path_cells {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend path_cells [[[sta::sta_to_db_pin $pin] getInst] getName]
        }
      }
    }
    foreach name [lsort -unique $path_cells] {
      set inst [$block findInst $name]
      set old $before($name)
      if {[$inst getMaster] ne $old} {
        replace_cell $name [$old getName]
        incr reverted
      }
    }
  }
  puts "eco_swap: $reverted swaps taken back"

  global_route -end_incremental

  # From here on every figure is read on the extracted wires again. The setup repair above judged its
  # swaps on estimates of the nets at the swapped cells (the resizer estimates a net again whenever
  # it changes a cell on it), and in the hub such an estimate of one net read 585 ps of setup miss
  # where the extracted wire has none. A swap keeps the cell's outline and pins, so the extracted
  # file still fits every net.
  proc read_extracted {} {
    global slow_corner fast_corner out_dir
    foreach corner [list $slow_corner $fast_corner] {
      read_spef -corner $corner $out_dir/reports/eco_swap_before.spef
    }
  }
  read_extracted

  # Hold
  # The routed ECO's hold repair sees the new and moved cells' wires as estimates, and its full
  # detailed route then moves clock arrivals by a few picoseconds. In the hub's first run of it with
  # only the nets over the slew limit mended (hub_eco_trial_01), the copy of clock branch
  # clknet_4_3__leaf_clk_regs and its upsized feeder moved the capture clock of the sibling branch
  # later, and 42 paths missed hold at FF by up to 7.6 ps (tag_hash[627]_reg to
  # u_intake.partial_tag[67]_reg, and the in_data ports into input_data), where every cell on them
  # keeps 22 ps of setup slack or more at SS. On each path that misses hold one cell takes the next
  # slower threshold voltage (SLVT to LVT to RVT), same outline and pins: the cell on the path with
  # the most setup slack that has one, and once none has, the capture flop, in the threshold
  # voltage under which it holds best (input_data[1]_reg: -3.4 ps as LVT, -2.4 as SLVT, 0.0 as RVT;
  # u_intake.partial_tag[107]_reg: -6.9 as LVT, -6.1 as SLVT, -6.4 as RVT). The swaps of a round are read
  # on the extracted wires together, and one is taken back if a path through it or into one of its
  # inputs then keeps less setup slack than the margin above and than before, or an input pin of it
  # misses hold that it met before. Where a miss stays, a second pass does the same with a setup
  # floor of 1 ps instead of the margin: in the trial the scan path u_intake.partial_tag[6]_reg to
  # u_intake.partial_tag[42]_reg/SI kept -1.8 ps, and the one cell on it with a slower threshold
  # voltage, the launch flop, has 13.8 ps of setup slack into its D pin, less than the RVT flop's
  # longer setup time leaves above the margin.
  # The timing pins of a cell named as in the database, in one direction
  proc cell_pins {name direction} {
    return [get_pins -of_objects [get_cells $name] -filter "direction == $direction"]
  }
  set hold_swaps {}
  foreach floor_ps [list $swap_setup_margin_ps $swap_setup_floor_ps] {
    set floor [expr {$floor_ps * 1e-12}]
    set rejected {}
    set captures_tried {}
    set hold_rounds 0
    while {[sta::worst_slack_cmd min] < 0 && $hold_rounds < 20} {
      incr hold_rounds
      # Names first: a timing update invalidates the paths that find_timing_paths returned.
      set hold_paths {}
      foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
          }
        }
        # A name as the database writes it, with its brackets escaped, finds one pin
        set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
        set capture [[$endpoint getInst] getName]
        lappend hold_paths [list $cells $capture "$capture/[[$endpoint getMTerm] getName]"]
      }
      set worst_setup [sta::worst_slack_cmd max]
      set round {}
      foreach item $hold_paths {
        lassign $item cells capture endpoint
        set choices {}
        foreach name $cells {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            error "eco_swap: no instance $name on a path that misses hold"
          }
          set slack [expr {1e30}]
          foreach pin [cell_pins $name output] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
          }
          lappend choices [list $slack $name]
        }
        set chosen ""
        set new_master ""
        foreach choice [lsort -real -decreasing -index 0 $choices] {
          lassign $choice slack name
          if {$slack >= $floor_ps && ![dict exists $round $name] && $name ni $rejected \
              && [slower_vt_master [[$block findInst $name] getMaster]] ne ""} {
            set chosen $name
            set new_master [slower_vt_master [[$block findInst $name] getMaster]]
            break
          }
        }
        # The capture flop is tried once, in each threshold voltage, and takes the one under which its
        # endpoint holds best, if that is better than now. The pin is read on the extracted wires.
        if {$chosen eq "" && ![dict exists $round $capture] && $capture ni $rejected && $capture ni $captures_tried} {
          lappend captures_tried $capture
          set inst [$block findInst $capture]
          set old [$inst getMaster]
          set best [get_property [get_pins $endpoint] slack_min]
          foreach master [vt_masters $old] {
            $inst swapMaster $master
            set slack [get_property [get_pins $endpoint] slack_min]
            if {$slack > $best} {
              set best $slack
              set chosen $capture
              set new_master $master
            }
          }
          $inst swapMaster $old
        }
        if {$chosen eq ""} {
          continue
        }
        dict set round $chosen [list [[$block findInst $chosen] getMaster] {} $new_master]
      }
      if {![dict size $round]} {
        break
      }
      # The tries of capture flops leave the timing of their nets in doubt until it is read again.
      read_extracted
      dict for {name record} $round {
        set pins_before {}
        foreach pin [cell_pins $name input] {
          lappend pins_before "$name/[get_property $pin lib_pin_name]" [get_property $pin slack_max] [get_property $pin slack_min]
        }
        dict set round $name [lreplace $record 1 1 $pins_before]
      }
      dict for {name record} $round {
        [$block findInst $name] swapMaster [lindex $record 2]
      }
      read_extracted
      set taken_back 0
      dict for {name record} $round {
        lassign $record old_master pins_before
        set inst [$block findInst $name]
        set worse 0
        foreach pin [cell_pins $name output] {
          if {[get_property $pin slack_max] < $floor_ps} {
            set worse 1
          }
        }
        foreach {pin_name before_max before_min} $pins_before {
          set pin [get_pins $pin_name]
          if {[get_property $pin slack_max] < min($floor_ps, $before_max) \
              || ([get_property $pin slack_min] < 0 && $before_min >= 0)} {
            set worse 1
          }
        }
        if {$worse} {
          $inst swapMaster $old_master
          lappend rejected $name
          incr taken_back
        } else {
          lappend hold_swaps $name
        }
      }
      if {$taken_back} {
        read_extracted
      }
      # The level's worst setup: swaps of the round on a path that now keeps less than the margin and
      # less than before are taken back.
      while {[sta::worst_slack_cmd max] < min($worst_setup, $floor)} {
        set culprits {}
        foreach path [find_timing_paths -path_delay max -slack_max [expr {min($worst_setup, $floor) * 1e12}] \
            -group_path_count 100 -endpoint_path_count 1] {
          foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} {
              set name [[[sta::sta_to_db_pin $pin] getInst] getName]
              if {[dict exists $round $name] && $name ni $rejected && $name ni $culprits} {
                lappend culprits $name
              }
            }
          }
        }
        if {![llength $culprits]} {
          error "eco_swap: setup fell under the margin in hold round $hold_rounds on no path through its swaps"
        }
        foreach name $culprits {
          [$block findInst $name] swapMaster [lindex [dict get $round $name] 0]
          lappend rejected $name
          set hold_swaps [lsearch -all -inline -not -exact $hold_swaps $name]
          incr taken_back
        }
        read_extracted
      }
      puts [format "eco_swap: setup floor %.0f ps, hold round %d, %d cells swapped, %d taken back, worst hold %.1f ps, worst setup %.1f ps" \
        $floor_ps $hold_rounds [dict size $round] $taken_back [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [expr {[sta::worst_slack_cmd max] * 1e12}]]
    }
  }
  puts [format "eco_swap: %d cells swapped to a slower threshold voltage for hold, worst hold %.1f ps" \
    [llength $hold_swaps] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  set channel [open $swap_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $before([$inst getName])} {
      puts $channel "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $channel
  puts "eco_swap: $count cells swapped"
  write_slack_summary $out_dir/reports/eco_swap_slack_after.txt eco_swap_after
} elseif {$role eq "apply"} {
  read_db $out_dir/$::env(SWAP_SOURCE).odb
  set block [ord::get_db_block]
  set channel [open $swap_file]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_swap: cannot apply $line"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      error "eco_swap: $line would change the cell's width"
    }
    $inst swapMaster $master
    incr count
  }
  close $channel
  puts "eco_swap: $count swaps applied"
  write_db $out_dir/10_eco_swap.odb
} else {
  error "eco_swap: ROLE is $role, not repair or apply"
}
