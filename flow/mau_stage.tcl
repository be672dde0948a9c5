# mau_stage settings

# Synthesis
set top_module mau_stage
set rtl_patterns {
  mau_pkg.sv
  mau_stage*.sv
  mau_cfg*.sv
  mau_clock_gate.sv
  mau_sync.sv
  mau_regfile_128x64.sv
  mau_sram_64x256.sv
}
# ABC maps for 700 ps. At 1000 ps it recovered area onto slow RVT gates, and the wires, derate,
# uncertainty and setup of the placed block took the missing 300 ps.
set abc_target_ps 700

# Floorplan
# 440 rows hold the 728 pin slots of a side edge at 0.16 um, two pins a slot (M4 and M6), which
# leaves M6 just over two free tracks a pin between its straps. The hub has the same height, so
# that its right edge meets S3's on the same slots.
set core_rows 440
set core_margin 1.08
set target_utilization 0.52
set edge_pin_margin 2.0

# Macros
# The action SRAM blocks M1 to M4 across the 300 pin slots of its band, and M6 alone cannot carry
# their nets over it. The channel to the left edge holds the input registers of those slots and
# the vertical jogs of the nets that pass above the SRAM. At 10.8 and 24 um it overflowed on M3
# and M5, in proportion to the jogs that the channel could not take.
set action_sram_offset 36.0
set sram_pin_channel 12.0
set macro_halo 1.08
set pin_side_halo 2.16
set hold_buffer_strip 3.0

# Extra M5 straps over the banks. With the core straps alone a bank's M4 supply bars met one or two
# M5 straps of each net, and the drop peaked at a bank (1.06 % of VDD). The action SRAM keeps M5
# over it for the nets that pass above it.
set strap_dense_macros {fakeregfile_128x64}
set macro_strap_pitch 1.8

# Scan chains run in bands from the left edge to the right edge.
set scan_band_axis y
set scan_ports_on_one_edge 0

# Placement
set place_density 0.62

source flow/stage_pins.tcl

# The action SRAM sits at the input side, flush with the bottom edge, with its pins toward the
# banks. The banks are flush with the top and bottom edges near the middle of the width, lanes split
# between the edges. Two or more on one edge stand back to back: the left half faces its pins (R0,
# pins on the macro's left side) west and the right half (MY) east, each toward its own ALU. A lone
# bank faces east (MY) on either edge, because its read data and write data (about 100 of its 120
# signal pins) run to the operand and write-back registers right of it. The bottom banks
# keep one plain channel clear of the action SRAM's pins for its drivers and hold buffers.
proc place_partition_macros {core_box} {
  global action_sram_offset sram_pin_channel
  lassign $core_box left bottom right top
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set placed {}

  set sram_right $left
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      set x [expr {$left + $action_sram_offset}]
      place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MY -exact
      lappend placed [list $inst right]
      set sram_right [expr {$x + double([[$inst getMaster] getWidth]) / $units}]
    }
  }

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
        error "floorplan: bank [$inst getName] has no lane index"
      }
      lappend banks [list $lane $inst]
    }
  }
  set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
  set top_count [expr {([llength $banks] + 1) / 2}]
  set center [expr {($left + $right) / 2.0}]
  foreach edge {top bottom} group [list [lrange $banks 0 [expr {$top_count - 1}]] [lrange $banks $top_count end]] {
    set count [llength $group]
    if {$count > 1 && $count % 2} {
      error "floorplan: $count banks on one edge cannot stand back to back"
    }
    if {$count == 0} {
      continue
    }
    set master [[lindex $group 0] getMaster]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set start [expr {$center - $count * $width / 2.0}]
    if {$edge eq "bottom"} {
      set start [expr {max($start, $sram_right + $sram_pin_channel)}]
    }
    set y [expr {$edge eq "top" ? $top - $height : $bottom}]
    set index 0
    foreach inst $group {
      if {$count == 1} {
        set orientation MY
      } else {
        set orientation [expr {$index < $count / 2 ? "R0" : "MY"}]
      }
      set x [expr {$start + $index * $width}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      lappend placed [list $inst [expr {$orientation eq "R0" ? "left" : "right"}]]
      incr index
    }
  }
  return $placed
}

proc place_partition_pins {die_box} {
  global edge_pin_margin pin_layers_horizontal
  lassign $die_box left bottom right top
  set slots [stage_pin_slots [port_width phv_i_data] [port_width phv_i_side]]
  set low [expr {$bottom + $edge_pin_margin}]
  set high [expr {$top - $edge_pin_margin}]
  place_slot_pins left $pin_layers_horizontal [lmap slot $slots {lrange $slot 0 1}] $low $high
  place_slot_pins right $pin_layers_horizontal [lmap slot $slots {lrange $slot 2 3}] $low $high
}

# Each feedthrough bit has one buffer from synthesis. Global placement put it anywhere on the
# straight run, often at the ft_o end, so that the ft_i port drove the whole run. We fix it beside
# its ft_i pin while the placer runs. It then drives the run to ft_o on M6, and no feedthrough
# cell sits in the channel beside the action SRAM. That run is about 100 um (54 fF). A BUFx2 gave
# 350 ps of slew at its end and missed the feedthrough budget by 82 ps at global route, and repair
# left it as it was, so the buffer is a BUFx12.
proc place_feedthrough_buffers {} {
  global cell_suffix
  set feed_master [[ord::get_db] findMaster BUFx12$cell_suffix]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set endcap_width 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] == [$core xMax]} {
      set endcap_width [expr {max($endcap_width, [[$inst getMaster] getWidth])}]
    }
  }
  set fixed {}
  foreach bterm [$block getBTerms] {
    if {![string match ft_o_* [$bterm getName]]} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "floorplan: [$bterm getName] has no driving cell"
    }
    set inst [$driver getInst]
    set source NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set source [$iterm getNet]
      }
    }
    set inputs [expr {$source eq "NULL" ? {} : [$source getBTerms]}]
    if {[llength $inputs] != 1 || ![string match ft_i_* [[lindex $inputs 0] getName]]} {
      error "floorplan: the driver of [$bterm getName] is not fed by an ft_i port"
    }
    set pin_box [[lindex [[lindex $inputs 0] getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row_index [expr {($y - [$core yMin]) / $row_height}]
    set row [lindex $rows $row_index]
    if {![info exists used($row_index)]} {
      set used($row_index) $endcap_width
    }
    $inst swapMaster $feed_master
    set width [[$inst getMaster] getWidth]
    incr used($row_index) $width
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$core xMax] - $used($row_index)}] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
  return $fixed
}
