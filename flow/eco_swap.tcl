# Last ECO on the routed partition: threshold-voltage swaps for setup, which keep every wire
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
# extraction drops the router's patch wires from the session's database.

if {$role eq "repair"} {
  read_libraries [list $slow_corner $fast_corner]
  read_db $out_dir/9_eco_route.odb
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
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set old $before([$inst getName])
        if {[$inst getMaster] ne $old} {
          replace_cell [$inst getName] [$old getName]
          incr reverted
        }
      }
    }
  }
  puts "eco_swap: $reverted swaps taken back"
  global_route -end_incremental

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
  write_slack_summary $out_dir/reports/eco_swap_slack_estimate.txt eco_swap_after
} elseif {$role eq "apply"} {
  read_db $out_dir/9_eco_route.odb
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
