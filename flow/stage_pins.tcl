# Pin slots on the stage's side edges, also used by the hub's edge that faces S3

proc package_value {name} {
  set channel [open rtl/mau_pkg.sv]
  set text [read $channel]
  close $channel
  if {![regexp "localparam int $name\\s*=\\s*(\[0-9\]+);" $text -> value]} {
    error "floorplan: $name not found as a number in rtl/mau_pkg.sv"
  }
  return $value
}

proc port_width {bus} {
  set block [ord::get_db_block]
  set width 0
  while {[$block findBTerm "$bus\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "floorplan: no port $bus\[0\]"
  }
  return $width
}

# Pin slots from bottom to top, each {left M4, left M6, right M4, right M6}. Bit k of a bus sits
# in the same slot on both edges, so a stage's outputs meet the next stage's inputs straight across.
# The entry station sees ft_o[k] and phv_i[k] side by side, and so does the hub at S3. The widths
# come from the caller's own ports, so that the hub, which has no ring port, lays out the same slots.
proc stage_pin_slots {data_bits side_bits} {
  set ring_bits [package_value RING_BITS]
  set half [expr {$data_bits / 2}]
  set slots {}
  for {set bit 0} {$bit < $half} {incr bit} {
    lappend slots [list "phv_i_data\[$bit\]" "ft_o_data\[$bit\]" "phv_o_data\[$bit\]" "ft_i_data\[$bit\]"]
  }
  for {set pair 0} {$pair < $ring_bits / 2} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {$even + 1}]
    lappend slots [list "ring_o_word\[$even\]" "ring_o_word\[$odd\]" "ring_i_word\[$even\]" "ring_i_word\[$odd\]"]
  }
  lappend slots {rst_n clk - -}
  lappend slots {cfg_rst_n cfg_clk - -}
  lappend slots {stage_id[0] stage_id[1] - -}
  lappend slots {scan_en config_rst_n - -}
  lappend slots {cfg_i_valid cfg_i_data[0] cfg_o_valid cfg_o_data[0]}
  for {set bit 1} {$bit < 8} {incr bit 2} {
    set next [expr {$bit + 1}]
    set second [expr {$next < 8 ? "cfg_i_data\[$next\]" : "-"}]
    set second_out [expr {$next < 8 ? "cfg_o_data\[$next\]" : "-"}]
    lappend slots [list "cfg_i_data\[$bit\]" $second "cfg_o_data\[$bit\]" $second_out]
  }
  for {set bit $half} {$bit < $data_bits} {incr bit} {
    lappend slots [list "phv_i_data\[$bit\]" "ft_o_data\[$bit\]" "phv_o_data\[$bit\]" "ft_i_data\[$bit\]"]
  }
  for {set bit 0} {$bit < $side_bits} {incr bit} {
    lappend slots [list "phv_i_side\[$bit\]" "ft_o_side\[$bit\]" "phv_o_side\[$bit\]" "ft_i_side\[$bit\]"]
  }
  lappend slots {phv_i_valid ft_o_valid phv_o_valid ft_i_valid}

  # One scan slot per chain, spread evenly, chain 0 at the bottom
  set chains [package_value STAGE_SCAN_CHAINS]
  set spaced {}
  set step [expr {double([llength $slots]) / $chains}]
  set chain 0
  set index 0
  foreach slot $slots {
    while {$chain < $chains && $index >= round(($chain + 0.5) * $step)} {
      lappend spaced [list "scan_in\[$chain\]" - "scan_out\[$chain\]" -]
      incr chain
    }
    lappend spaced $slot
    incr index
  }
  return $spaced
}
