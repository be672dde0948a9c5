# mau_hub settings

# Synthesis
set top_module mau_hub
set rtl_patterns {
  mau_pkg.sv
  mau_hub*.sv
  mau_cfg*.sv
  mau_clock_gate.sv
  mau_sync.sv
  mau_sram_64x256.sv
}
# ABC maps for 700 ps, leaving 300 ps of the cycle to the wires, derate, uncertainty and setup of
# the placed block.
set abc_target_ps 700

# Floorplan
# The hub stands beside S3 in the lower row with the same height, so that its right edge takes
# the stage's right-edge slots: stale_i faces S3's phv_o and out_o faces S3's ft_i.
set core_rows 440
set core_margin 1.08
set target_utilization 0.52
set edge_pin_margin 2.0

# Macros
set macro_halo 1.08
set pin_side_halo 2.16
set hold_buffer_strip 3.0

# Scan chains run in bands down from the top edge and back.
set scan_band_axis x
set scan_ports_on_one_edge 1

# Placement
set place_density 0.62

# Global route repair
# The hub takes the stage's 20 ps of slew margin, which left 93 overflows after repair against 97
# without it, on the placement of partition_route_04. Its routed slews had reached 738 ps at 253
# pins (signoff_hub_06). Setup is left to the ECO stage, as in its first pass, which routed clean.
set groute_setup_margin 0
set groute_hold_margin 6

source flow/stage_pins.tcl

# The two queue SRAMs stand back to back, flush with the bottom edge at the middle of the width.
# The left one (R0) faces its pins west toward the head register and the link output, the right one
# (MY) east toward the stale input register.
proc place_partition_macros {core_box} {
  lassign $core_box left bottom right top
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend srams $inst
    }
  }
  set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
  if {[llength $srams] != 2} {
    error "floorplan: expected two queue SRAMs, found [llength $srams]"
  }
  set center [expr {($left + $right) / 2.0}]
  set placed {}
  set index 0
  foreach inst $srams {
    set width [expr {double([[$inst getMaster] getWidth]) / $units}]
    set x [expr {$center - (1 - $index) * $width}]
    set orientation [expr {$index == 0 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    lappend placed [list $inst [expr {$index == 0 ? "left" : "right"}]]
    incr index
  }
  return $placed
}

# Left edge: the parser's PHV and credit. Right edge: the stage slots, renamed to the hub's ports.
# Top edge: the entry link packed at the left end below the corner channel, then ring, clocks,
# resets and scan.
proc place_partition_pins {die_box} {
  global edge_pin_margin pin_layers_horizontal pin_layers_vertical
  lassign $die_box left bottom right top
  set low [expr {$bottom + $edge_pin_margin}]
  set high [expr {$top - $edge_pin_margin}]

  set slots {}
  for {set bit 0} {$bit < [port_width in_data]} {incr bit 2} {
    set next [expr {$bit + 1}]
    lappend slots [list "in_data\[$bit\]" "in_data\[$next\]"]
  }
  lappend slots {in_valid in_credit}
  place_slot_pins left $pin_layers_horizontal $slots $low $high

  set slots {}
  foreach slot [stage_pin_slots [port_width stale_i_data] [port_width stale_i_side]] {
    set names {}
    foreach name [lrange $slot 2 3] {
      set name [string map {phv_o_ stale_i_ cfg_o_ cfg_i_} $name]
      if {[regexp {^ft_i_(data|valid)} $name]} {
        set name [string map {ft_i_ out_o_} $name]
      } elseif {[regexp {^(ft_i_side|ring_i_|scan_out)} $name]} {
        set name -
      }
      lappend names $name
    }
    lappend slots $names
  }
  place_slot_pins right $pin_layers_horizontal $slots $low $high

  set slots {}
  for {set bit 0} {$bit < [port_width link_o_data]} {incr bit} {
    lappend slots [list "link_o_data\[$bit\]"]
  }
  for {set bit 0} {$bit < [port_width link_o_side]} {incr bit} {
    lappend slots [list "link_o_side\[$bit\]"]
  }
  lappend slots {link_o_valid}
  # A link pin takes two M5 tracks (0.096 um), and 0.11 um a pin leaves room for the M5 straps.
  set link_end [expr {$left + $edge_pin_margin + 0.11 * [llength $slots]}]
  place_slot_pins top $pin_layers_vertical $slots [expr {$left + $edge_pin_margin}] $link_end

  set slots {cfg_o_valid}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend slots [list "cfg_o_data\[$bit\]"]
  }
  lappend slots clk cfg_clk rst_n cfg_rst_n config_rst_n scan_en
  set block [ord::get_db_block]
  set chain 0
  while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    lappend slots [list "scan_in\[$chain\]"] [list "scan_out\[$chain\]"]
    incr chain
  }
  place_slot_pins top $pin_layers_vertical $slots [expr {$link_end + 2.0}] [expr {$right - $edge_pin_margin}]
}
