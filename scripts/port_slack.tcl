# Slack of each partition port group in the flat timing (sta, one mode and corner a session), then the table (tclsh)

# Port groups
# One group for each set of ports that the partition's SDC gives one budget. The last scan chain
# of a level runs on cfg_clk and has budgets of its own. Instances listed last have the group tied
# or left open in the top, so no path through it is expected there.
set port_groups {
  mau_stage phv_i      in  clk     {phv_i_valid phv_i_side[*] phv_i_data[*]} {}
  mau_stage phv_o      out clk     {phv_o_valid phv_o_side[*] phv_o_data[*]} {}
  mau_stage ring_i     in  clk     {ring_i_word[*]} {u_stage3}
  mau_stage ring_o     out clk     {ring_o_word[*]} {u_stage0}
  mau_stage ft_i       in  clk     {ft_i_valid ft_i_side[*] ft_i_data[*]} {u_stage1 u_stage2}
  mau_stage ft_o       out clk     {ft_o_valid ft_o_side[*] ft_o_data[*]} {u_stage1 u_stage2}
  mau_stage rst_n      in  clk     {rst_n stage_id[*]} {}
  mau_stage config_rst_n in clk    {config_rst_n} {}
  mau_stage scan_in    in  clk     {scan_in:core} {}
  mau_stage scan_out   out clk     {scan_out:core} {}
  mau_stage cfg_i      in  cfg_clk {cfg_i_valid cfg_i_data[*]} {}
  mau_stage cfg_o      out cfg_clk {cfg_o_valid cfg_o_data[*]} {}
  mau_stage cfg_rst_n  in  cfg_clk {cfg_rst_n} {}
  mau_stage scan_in_r  in  cfg_clk {scan_in:ring} {}
  mau_stage scan_out_r out cfg_clk {scan_out:ring} {}
  mau_hub   in         in  clk     {in_valid in_data[*]} {}
  mau_hub   in_credit  out clk     {in_credit} {}
  mau_hub   stale_i    in  clk     {stale_i_valid stale_i_side[*] stale_i_data[*]} {}
  mau_hub   link_o     out clk     {link_o_valid link_o_side[*] link_o_data[*]} {}
  mau_hub   out_o      out clk     {out_o_valid out_o_data[*]} {}
  mau_hub   rst_n      in  clk     {rst_n} {}
  mau_hub   config_rst_n in clk    {config_rst_n} {}
  mau_hub   scan_in    in  clk     {scan_in:core} {}
  mau_hub   scan_out   out clk     {scan_out:core} {}
  mau_hub   cfg_i      in  cfg_clk {cfg_i_valid cfg_i_data[*]} {}
  mau_hub   cfg_o      out cfg_clk {cfg_o_valid cfg_o_data[*]} {}
  mau_hub   cfg_rst_n  in  cfg_clk {cfg_rst_n} {}
  mau_hub   scan_in_r  in  cfg_clk {scan_in:ring} {}
  mau_hub   scan_out_r out cfg_clk {scan_out:ring} {}
}
set unbudgeted {clk cfg_clk scan_en}

# Table over the sessions
if {$::env(ROLE) eq "table"} {
  set out_dir $::env(OUT_DIR)
  set modes $::env(MODES)
  set corners $::env(CORNERS)

  set rows [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set file $out_dir/$mode.$corner.groups
      if {![file exists $file]} {
        error "missing $file"
      }
      set channel [open $file]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      if {[lindex $lines end] ne "SESSION DONE $mode $corner"} {
        error "$file does not end with SESSION DONE $mode $corner"
      }
      foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        if {[llength $fields] != 13 || [lindex $fields 3] ne $mode || [lindex $fields 4] ne $corner} {
          error "$file: unparsed line: $line"
        }
        lassign $fields level group instance
        dict set rows "$level $group $instance" $mode $corner [lrange $fields 5 end]
      }
    }
  }

  # Worst over the corners, with the corner named
  proc worst {entry mode corners side} {
    set index [expr {$side eq "setup" ? 0 : 2}]
    set best ""
    foreach corner $corners {
      set value [lindex [dict get $entry $mode $corner] $index]
      if {$value in {tied untimed}} {
        return [list $value $corner -]
      }
      if {$best eq "" || $value < [lindex $best 0]} {
        set best [list $value $corner [lindex [dict get $entry $mode $corner] [expr {$index + 1}]]]
      }
    }
    return $best
  }

  set clocks [dict create]
  foreach {level name direction clock patterns tied} $port_groups {
    dict set clocks "$level $name" $clock
  }

  set table {}
  set header [list level group clock instance]
  foreach mode $modes {
    lappend header "$mode setup" "$mode hold"
  }
  lappend header "worst setup bit ([lindex $modes 0])"
  foreach corner $corners {
    lappend header "crossing $corner" "wire $corner" "top cells"
  }
  lappend table $header
  set order {}
  foreach {level name direction clock patterns tied} $port_groups {
    foreach key [lsort -dictionary [dict keys $rows "$level $name *"]] {
      lappend order $key
    }
  }
  if {[llength $order] != [dict size $rows]} {
    error "the sessions hold rows of groups that this script does not define"
  }
  foreach key $order {
    set entry [dict get $rows $key]
    lassign $key level name instance
    set row [list $level $name [dict get $clocks "$level $name"] $instance]
    foreach mode $modes {
      foreach corner $corners {
        if {![dict exists $entry $mode $corner]} {
          error "$key has no $mode $corner figures"
        }
      }
      foreach side {setup hold} {
        lassign [worst $entry $mode $corners $side] value corner port
        switch -- $value {
          tied {
            lappend row tied
          }
          untimed {
            lappend row "untimed $corner"
          }
          default {
            lappend row [format "%+.1f %s" $value $corner]
          }
        }
        if {$mode eq [lindex $modes 0] && $side eq "setup"} {
          set bit $port
        }
      }
    }
    lappend row $bit
    foreach corner $corners {
      lassign [lrange [dict get $entry [lindex $modes 0] $corner] 4 6] crossing wire cells
      lappend row $crossing $wire $cells
    }
    lappend table $row
  }

  set widths {}
  foreach column [lindex $table 0] {
    lappend widths 0
  }
  foreach row $table {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set output [open $::env(TABLE).new w]
  puts $output "Generated by scripts/port_slack.sh (make port-slack) from the flat timing session; do not edit."
  puts $output "Inputs: $::env(INPUTS)"
  puts $output "Slack in ps, worst bit over the corners (corner named). Crossing: from the sending partition's"
  puts $output "last pin (or the top's launching register or port) to the receiving one's first, at the worst"
  puts $output "setup bit of the first mode. Wire: the net delays of that stretch. Top cells: repeaters and"
  puts $output "hold buffers of the top on it. tied: the top ties the group or leaves it open there. untimed: the"
  puts $output "top connects the group, but no check times a path through it at that corner."
  puts $output ""
  foreach row $table {
    set cells {}
    set index 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    puts $output [string trimright [join $cells "  "]]
  }
  close $output
  file rename -force $::env(TABLE).new $::env(TABLE)
  puts "PORT SLACK TABLE [expr {[llength $table] - 1}] rows in $::env(TABLE)"
  exit
}

# Flat timing session
# The flat timing's own session is loaded as it is: the exported netlists, the parasitics that it
# joined, the top's SDC with each port group counted from its registers, and the SRAM derates.
# Its reports go to this run's folder.
set out_dir $::env(OUT_DIR)
set ::env(REPORT_DIR) $out_dir
source scripts/flat_timing.tcl

proc instances_of {level} {
  set found [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $level" *] {get_full_name $cell}]]
  if {![llength $found]} {
    error "no instance of $level in the flat netlist"
  }
  return $found
}

proc chain_pins {instance direction part} {
  set chains {}
  foreach pin [get_pins -quiet $instance/$direction\[*\]] {
    if {[regexp {\[(\d+)\]$} [get_full_name $pin] -> chain]} {
      dict set chains $chain $pin
    }
  }
  if {![dict size $chains]} {
    return {}
  }
  set ring [tcl::mathfunc::max {*}[dict keys $chains]]
  if {$part eq "ring"} {
    return [list [dict get $chains $ring]]
  }
  return [dict values [dict remove $chains $ring]]
}

proc group_pins {instance patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[regexp {^(scan_in|scan_out):(core|ring)$} $pattern -> direction part]} {
      lappend pins {*}[chain_pins $instance $direction $part]
    } else {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $pins
}

# Leaf pins behind a partition pin: the loads inside the partition for an input, its driver for
# an output. A port that nothing reads, or a constant output, has none with a path.
proc leaf_pins {pin direction} {
  set term [$pin term]
  if {$term eq "NULL"} {
    return {}
  }
  set net [$term net]
  if {$net eq "NULL"} {
    return {}
  }
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  set found {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {[$leaf is_leaf] && [get_property $leaf direction] eq $wanted} {
      lappend found $leaf
    }
  }
  return $found
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Crossing of one path at a partition pin: from the sending side's last pin to the receiving
# side's first, through the top's own cells, with the net delays and top cells on that stretch
proc crossing {path_end leaf direction} {
  set points [get_property $path_end points]
  set pins [lmap point $points {get_property $point pin}]
  set arrivals [lmap point $points {get_property $point arrival}]
  set names [lmap pin $pins {get_full_name $pin}]
  set at [lsearch -exact $names [get_full_name $leaf]]
  if {$at < 0} {
    error "the path through [get_full_name $leaf] does not list it"
  }
  set last [expr {[llength $pins] - 1}]
  if {$direction eq "in"} {
    set to $at
    set from [expr {$at - 1}]
    while {$from > 0 && [owner [lindex $pins $from]] eq "mau_top" && ![[lindex $pins $from] is_top_level_port]
           && ![sta::is_clock [lindex $pins [expr {$from - 1}]]]} {
      incr from -1
    }
  } else {
    set from $at
    set to [expr {$at + 1}]
    while {$to < $last && [owner [lindex $pins $to]] eq "mau_top"} {
      incr to
    }
  }
  if {$from < 0 || $to > $last} {
    error "the path through [get_full_name $leaf] does not cross a partition edge"
  }
  set wire 0.0
  set cells {}
  for {set k $from} {$k < $to} {incr k} {
    set here [instance_of [lindex $pins $k]]
    set next [instance_of [lindex $pins [expr {$k + 1}]]]
    if {$here ne $next} {
      set wire [expr {$wire + [lindex $arrivals [expr {$k + 1}]] - [lindex $arrivals $k]}]
    } elseif {$k > $from && [owner [lindex $pins $k]] eq "mau_top"} {
      dict set cells $here 1
    }
  }
  return [list [format %.1f [expr {[lindex $arrivals $to] - [lindex $arrivals $from]}]] [format %.1f $wire] \
    [dict size $cells]]
}

# Every port of a level but its clocks and scan enable must be in exactly one group
foreach level {mau_stage mau_hub} {
  set instance [lindex [instances_of $level] 0]
  set counts [dict create]
  foreach {group_level name direction clock patterns tied} $port_groups {
    if {$group_level ne $level} {
      continue
    }
    set pins [group_pins $instance $patterns]
    if {![llength $pins]} {
      error "port group $level $name ($patterns) matches no port of $instance"
    }
    foreach pin $pins {
      dict incr counts [get_full_name $pin]
    }
  }
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [regsub {\[\d+\]$} [string range $name [string length $instance/] end] ""]
    if {$port in $unbudgeted} {
      continue
    }
    if {![dict exists $counts $name]} {
      error "$level port $name is in no port group"
    }
    if {[dict get $counts $name] > 1} {
      error "$level port $name is in [dict get $counts $name] port groups"
    }
  }
}

# Worst path through a set of leaf pins: its slack, the group's port that it passes and, when
# asked, its crossing. A path object lives only until the next search, so all is read here.
proc worst_path {leaves ports delay direction with_crossing} {
  set worst ""
  foreach end [find_timing_paths -through $leaves -path_delay $delay -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "a path through [get_full_name [lindex $leaves 0]] has the slack '$slack'"
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  foreach point [get_property $worst points] {
    set leaf [get_property $point pin]
    if {[dict exists $ports [get_full_name $leaf]]} {
      set figures {- - -}
      if {$with_crossing} {
        set figures [crossing $worst $leaf $direction]
      }
      return [list [get_property $worst slack] [dict get $ports [get_full_name $leaf]] $figures]
    }
  }
  error "the worst $delay path through [get_full_name [lindex $leaves 0]] and its group lists none of their pins"
}

# Slack of each group on each instance
set lines {}
foreach {level name direction clock patterns tied} $port_groups {
  foreach instance [instances_of $level] {
    set pins [group_pins $instance $patterns]
    if {![llength $pins]} {
      error "port group $level $name ($patterns) matches no port of $instance"
    }
    set leaves {}
    set ports [dict create]
    foreach pin $pins {
      foreach leaf [leaf_pins $pin $direction] {
        lappend leaves $leaf
        dict set ports [get_full_name $leaf] [string range [get_full_name $pin] [string length $instance/] end]
      }
    }
    set setup {}
    set hold {}
    if {[llength $leaves]} {
      set setup [worst_path $leaves $ports max $direction [expr {$mode eq "func"}]]
      set hold [worst_path $leaves $ports min $direction 0]
    }
    if {$instance in $tied && ![llength $setup] && ![llength $hold]} {
      lappend lines [join [list $level $name $instance $mode $corner tied - tied - - - - [llength $pins]] \t]
      continue
    }
    if {$instance in $tied} {
      puts "note: $level $name on $instance is listed as tied but has a timed path"
    }

    # A group that the top connects but no check times is a finding, not a gap in the table
    foreach side {setup hold} {
      if {![llength [set $side]]} {
        puts "UNTIMED $side $level $name on $instance ([llength $pins] ports, [llength $leaves] leaf pins)"
        set $side {untimed - {- - -}}
      }
    }
    lassign $setup setup_slack setup_port figures
    lassign $hold hold_slack hold_port
    foreach side {setup_slack hold_slack} {
      if {[set $side] ne "untimed"} {
        set $side [format %.1f [set $side]]
      }
    }
    set line [list $level $name $instance $mode $corner $setup_slack $setup_port $hold_slack $hold_port {*}$figures \
      [llength $pins]]
    puts "GROUP [join $line { }]"
    lappend lines [join $line \t]
  }
}

set channel [open $out_dir/$mode.$corner.groups w]
puts $channel [join $lines \n]
puts $channel "SESSION DONE $mode $corner"
close $channel
puts "PORT SLACK DONE $mode $corner"
