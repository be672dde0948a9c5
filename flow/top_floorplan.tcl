# mau_top floorplan: L outline, partitions, channels and pins

source flow/platform.tcl
set build_dir $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# Design and abstracts
read_physical_views
read_lef $::env(STAGE_LEF)
read_lef $::env(HUB_LEF)
read_libraries $slow_corner
read_liberty -corner $slow_corner $::env(STAGE_VIEWS)/mau_stage_$slow_corner.lib
read_liberty -corner $slow_corner $::env(HUB_VIEWS)/mau_hub_$slow_corner.lib
read_verilog $build_dir/1_synth.v
link_design mau_top

set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Partition sizes
set stage_master [$db findMaster mau_stage]
set hub_master [$db findMaster mau_hub]
set stage_width [um [$stage_master getWidth]]
set stage_height [um [$stage_master getHeight]]
set hub_width [um [$hub_master getWidth]]
set hub_height [um [$hub_master getHeight]]

set stages {}
set hub ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mau_stage"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set stages $index $inst
  } elseif {$master eq "mau_hub"} {
    set hub $inst
  }
}
if {[dict size $stages] != 4 || $hub eq ""} {
  error "expected four mau_stage and one mau_hub instance, found [dict size $stages] and [llength $hub]"
}

# Channel widths
# The corner channel carries the entry link up to S0, the right corridor the
# S2 to S3 PHV and the ring. The middle channel runs between the upper and the
# lower row. It is the only horizontal path between the vertical channels, and
# under S0 its upper half joins the top's region to the corner channel.
# A bus can leave a partition edge only on M4 or M6, and the top has no
# horizontal signal layer above M7, so every wire of the entry link and of the
# corridor must turn inside its channel. M7 over a partition's edge gives them
# nothing. With both at 11.5 um, global routing overflowed by over 150,000, and
# with the corner channel at 11.5 um and the corridor at 14 um by 128,000. At
# 14 and 16 um it routed without overflow, but the ring's detours round the
# corridor missed setup by 400 ps. 16 and 19 um are the narrowest widths tried
# that route and meet timing at global route. Both are over the plain-channel
# limit, which the report below flags.
# Targets stay 0.5 um under a limit, because place_macro moves a partition
# by up to a track pitch to put its pins on the top's tracks.
set channel_limit 12.0
set corner_channel 16.0
set right_corridor 19.0
set middle_channel 11.5
set stage_gap_min 4.0
set notch_gap_min 6.0
set hub_gap_min 4.0

# Outline
# The bounding box is 2:1 and the notch is its lower-left quarter, so every
# dimension follows from the half height. A half must hold a partition and half
# the middle channel, and the right half must hold either row. When the width
# decides, the rows still meet the middle channel and the spare height is left
# in bands along the top and bottom edges.
# The core stands 1.08 um (four rows) inside the die, so that the outermost
# rails keep their vias, and the partitions stay inside the core.
set core_margin 1.08
set upper_row [expr {$corner_channel + 2 * $stage_width + $stage_gap_min + $right_corridor}]
set lower_row [expr {$notch_gap_min + $hub_width + $hub_gap_min + $stage_width + $right_corridor}]
set tallest [expr {max($stage_height, $hub_height)}]
set half_height [expr {max($tallest + $middle_channel / 2 + $core_margin, $upper_row / 2, $lower_row / 2)}]
set half_height [snap_up $half_height [expr {2 * $row_height}]]
set height [expr {2 * $half_height}]
set width [expr {2 * $height}]
set notch_x [expr {$width / 2}]
set notch_y $half_height

set outline [list 0 $notch_y $notch_x $notch_y $notch_x 0 $width 0 $width $height 0 $height]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$width - $core_margin}]
set core_y1 [expr {$height - $core_margin}]
set core_notch_x [expr {$notch_x + $core_margin}]
set core_notch_y [expr {$notch_y + $core_margin}]
set core [list $core_x0 $core_notch_y $core_notch_x $core_notch_y $core_notch_x $core_y0 $core_x1 $core_y0 $core_x1 $core_y1 $core_x0 $core_y1]
initialize_floorplan -site $site -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# Upper row, above the middle channel
# The row is packed against the right corridor. When the right half has room
# to spare, S0 reaches past the notch's corner over the middle channel, so the
# channels keep their widths and the spare width goes to the top's region.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set upper_y [snap_up [expr {$notch_y + $middle_channel / 2}] $row_height]
set stage_x(2) [snap_down [expr {$width - $right_corridor - $stage_width}] $site_width]
set stage_x(1) [snap_down [expr {$stage_x(2) - $stage_gap_min - $stage_width}] $site_width]
set stage_x(0) [snap_down [expr {$stage_x(1) - $corner_channel - $stage_width}] $site_width]
foreach index {0 1 2} {
  place_macro -macro_name [[dict get $stages $index] getName] -location [list $stage_x($index) $upper_y] -orientation R0
}

# Lower row, below the middle channel
# S3 is mirrored, so that its inputs face the right corridor and its outputs
# the hub. The hub stands next to S3, and what the row leaves over goes to the
# gap at the notch, where the PHV input buffers sit.
set lower_top [snap_down [expr {$notch_y - $middle_channel / 2}] $row_height]
set stage_x(3) $stage_x(2)
place_macro -macro_name [[dict get $stages 3] getName] -location [list $stage_x(3) [expr {$lower_top - $stage_height}]] -orientation MY
set hub_x [snap_down [expr {$stage_x(3) - $hub_gap_min - $hub_width}] $site_width]
place_macro -macro_name [$hub getName] -location [list $hub_x [expr {$lower_top - $hub_height}]] -orientation R0

# Channel report
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_of [dict get $stages 0]] s0_x0 s0_y0 s0_x1 s0_y1
lassign [box_of [dict get $stages 1]] s1_x0 s1_y0 s1_x1 s1_y1
lassign [box_of [dict get $stages 2]] s2_x0 s2_y0 s2_x1 s2_y1
lassign [box_of [dict get $stages 3]] s3_x0 s3_y0 s3_x1 s3_y1
lassign [box_of $hub] hub_x0 hub_y0 hub_x1 hub_y1
set channels [dict create \
  corner_channel [expr {$s1_x0 - $s0_x1}] \
  stage_gap [expr {$s2_x0 - $s1_x1}] \
  right_corridor [expr {$width - max($s2_x1, $s3_x1)}] \
  notch_gap [expr {$hub_x0 - $notch_x}] \
  hub_gap [expr {$s3_x0 - $hub_x1}] \
  under_stage0 [expr {$s0_y0 - $notch_y}] \
  middle_channel [expr {min($s1_y0, $s2_y0) - max($hub_y1, $s3_y1)}] \
  top_band [expr {$height - max($s0_y1, $s1_y1, $s2_y1)}] \
  bottom_band [expr {min($hub_y0, $s3_y0)}] \
  top_region [expr {$s0_x0}]]
set report [open $build_dir/2_floorplan.channels w]
puts $report [format "outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_x $notch_y]
puts $report [format "stage %.3f x %.3f um, hub %.3f x %.3f um" $stage_width $stage_height $hub_width $hub_height]
dict for {name value} $channels {
  set flag ""
  if {$name ne "top_region" && $value > $channel_limit + 0.001} {
    set flag "  over the limit of $channel_limit um"
  }
  puts $report [format "%-16s %8.3f um%s" $name $value $flag]
}
close $report
puts [exec cat $build_dir/2_floorplan.channels]

# Notch
# The polygon outline leaves the notch without rows, but the global router's
# grid covers the whole bounding box. Obstructions on every routing layer keep
# wires out of the parser's area.
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 [dbu $notch_x] [dbu $notch_y]
  }
}

# Rows and taps
# A 1 um halo keeps the top's cells off the partitions' pin edges.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

# Pins
# Ports that face a partition pin across a channel take that pin's track and
# layer, so the wire between them is straight. The others are spread in bit
# order over an edge segment next to the partition that they serve.
# A port's partition pin is on its net, or a few gates away (in_credit is
# gated in the top, for example). The search crosses small nets only, so that
# clocks, resets and ties don't lead it astray.
proc partition_pin_of {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set frontier [list $net]
  set seen [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          return $iterm
        }
      }
    }
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial] || $other_net in $seen} {
            continue
          }
          if {[llength [$other_net getITerms]] > 8} {
            continue
          }
          lappend seen $other_net
          lappend next $other_net
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc pin_layer_of {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        return [$layer getName]
      }
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no routing shape"
}

proc track_near {layer_name value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set best ""
  foreach position [$grid getGridY] {
    set position [um $position]
    if {$best eq "" || abs($position - $value) < abs($best - $value)} {
      set best $position
    }
  }
  return $best
}

proc track_list {layer_name low high horizontal} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  foreach position $positions {
    set position [um $position]
    if {$position >= $low && $position <= $high} {
      lappend found $position
    }
  }
  return $found
}

set pin_length 0.4
proc place_facing {ports edge_x inward} {
  global pin_length
  foreach port $ports {
    set iterm [partition_pin_of $port]
    if {$iterm eq ""} {
      error "[$port getName] faces no partition pin"
    }
    set layer [pin_layer_of $iterm]
    set box [$iterm getBBox]
    set y [track_near $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    place_pin -pin_name [$port getName] -layer $layer \
      -location [list [expr {$edge_x + $inward * $pin_length / 2}] $y] \
      -pin_size [list $pin_length $width]
  }
}

# Pins on a horizontal edge, in the given order, on every second M5 track where
# they fit and on every track where they don't, centred between x_low and x_high
# or, with align high, ending at x_high.
proc place_along {ports edge_y inward x_low x_high {align centre}} {
  global pin_length
  set tracks [track_list M5 [expr {$x_low + 0.2}] [expr {$x_high - 0.2}] 0]
  set step 2
  if {[llength $ports] * $step > [llength $tracks]} {
    set step 1
  }
  if {[llength $ports] > [llength $tracks]} {
    error "[llength $ports] pins do not fit between $x_low and $x_high um"
  }
  set first [expr {([llength $tracks] - [llength $ports] * $step) / 2}]
  if {$align eq "high"} {
    set first [expr {[llength $tracks] - [llength $ports] * $step}]
  }
  set width [um [[[[ord::get_db] getTech] findLayer M5] getWidth]]
  set k 0
  foreach port $ports {
    set x [lindex $tracks [expr {$first + $k * $step}]]
    place_pin -pin_name [$port getName] -layer M5 \
      -location [list $x [expr {$edge_y + $inward * $pin_length / 2}]] \
      -pin_size [list $width $pin_length]
    incr k
  }
}

proc ports_named {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findBTerm $name}]
}

# Scan ports of one partition, found through the nets. The top's own scan
# outputs are still tied low, on a net that also reaches constant partition
# pins, so only a partition's scan pin counts.
proc scan_pin_of {port} {
  set iterm [partition_pin_of $port]
  if {$iterm ne "" && [string match scan_* [[$iterm getMTerm] getName]]} {
    return $iterm
  }
  return ""
}

proc scan_ports_of {inst direction} {
  set found {}
  foreach port [ports_named "scan_${direction}*"] {
    set iterm [scan_pin_of $port]
    if {$iterm ne "" && [$iterm getInst] eq $inst} {
      lappend found $port
    }
  }
  return $found
}

# PHV input and credit on the notch's inner edge, PHV output on the right edge
place_facing [concat [ports_named in_phv_*] [ports_named in_credit]] $notch_x 1
place_facing [ports_named out_phv_*] $width -1

# Configuration ring and resets on the top edge
# The ring enters above the top's region, where the head node sits, and leaves
# above the corner channel, next to the hub's ring output and the tail register.
set own_ports [concat [ports_named cfg_in_*] [ports_named rst_n] [ports_named cfg_rst_n] [ports_named scan_en]]
set own_scan {}
foreach port [concat [ports_named scan_in*] [ports_named scan_out*]] {
  if {[scan_pin_of $port] eq ""} {
    lappend own_scan $port
  }
}
place_along [concat $own_ports $own_scan [scan_ports_of [dict get $stages 0] in]] $height -1 0 $s0_x0
place_along [concat [scan_ports_of [dict get $stages 0] out] [ports_named cfg_out_*] [scan_ports_of [dict get $stages 1] in]] $height -1 $s0_x1 $s1_x0
place_along [concat [scan_ports_of [dict get $stages 1] out] [scan_ports_of [dict get $stages 2] in]] $height -1 $s1_x1 $s2_x0
place_along [scan_ports_of [dict get $stages 2] out] $height -1 $s2_x1 $width

# Scan of the lower row
# The hub's scan pins face the middle channel, so its ports sit on the
# notch's top edge under S0, which the middle channel reaches directly. Going
# round the hub to the bottom edge cost 100 um more. The ports end at the
# channel's mouth, in the order of their pins along the hub's edge: centred
# under S0, with inputs and outputs in two groups, scan_in[145] ran 103 ps of
# wire to its pin and missed setup in functional mode (top_signoff_03).
proc by_pin_x {ports} {
  set keyed {}
  foreach port $ports {
    lassign [[scan_pin_of $port] getAvgXY] found x y
    lappend keyed [list $x $port]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
place_along [by_pin_x [concat [scan_ports_of $hub in] [scan_ports_of $hub out]]] $notch_y 1 $s0_x0 $notch_x high
place_along [scan_ports_of [dict get $stages 3] out] 0 1 $hub_x1 $s3_x0
place_along [scan_ports_of [dict get $stages 3] in] 0 1 $s3_x1 $width

# Clocks on the top edge
# The longest feed from a clock port to a partition clock pin sets the insertion delay that every
# other branch of the tree is delayed to. Each clock port therefore takes the free M5 track of the
# top edge with the shortest worst run to its partitions' clock pins, counted in x and y.
set taken {}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    set box [$bpin getBBox]
    if {[um [$box yMax]] >= $height - 0.001} {
      lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
set m5_width [um [[[$db getTech] findLayer M5] getWidth]]
foreach clock_port [concat [ports_named clk] [ports_named cfg_clk]] {
  set sinks {}
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend sinks [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {![llength $sinks]} {
    error "[$clock_port getName] reaches no partition clock pin"
  }
  set best ""
  foreach x [track_list M5 1.0 [expr {$width - 1.0}] 0] {
    set clear 1
    foreach other $taken {
      if {abs($other - $x) < 0.1} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set worst [expr {max($worst, abs($sink_x - $x) + $height - $sink_y)}]
    }
    if {$best eq "" || $worst < [lindex $best 1] - 1e-6} {
      set best [list $x $worst]
    }
  }
  lassign $best x worst
  place_pin -pin_name [$clock_port getName] -layer M5 -location [list $x [expr {$height - $pin_length / 2}]] \
    -pin_size [list $m5_width $pin_length]
  lappend taken $x
  puts [format "%s at x %.3f um, worst run %.1f um to a partition clock pin" [$clock_port getName] $x $worst]
}

set unplaced {}
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# Checkpoint
write_db $build_dir/2_floorplan.odb
report_design_area
