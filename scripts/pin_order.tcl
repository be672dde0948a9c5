# Pin orders of the segment's boundary from the routed top database (openroad; DATABASE, TABLE, DOC)
set database $::env(DATABASE)
set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
set doc_file [expr {[info exists ::env(DOC)] ? $::env(DOC) : ""}]
if {$table_file eq "" && $doc_file eq ""} {
  error "pin_order: neither TABLE nor DOC is set"
}
if {![file exists $database]} {
  error "pin_order: no $database"
}
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}
set source_note "$database of [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, commit $commit"
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "mau_top"} {
  error "pin_order: $database holds [$block getName], not mau_top"
}
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}

# Edges of the outline
# The outline is an L, so besides the four sides of its box it has the notch's vertical and
# horizontal edges. Each edge is {name axis fixed low high}, with axis x for a horizontal edge.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [list [$point getX] [$point getY]]
  if {$corner ne [lindex $corners end] && $corner ne [lindex $corners 0]} {
    lappend corners $corner
  }
}
set die [$block getDieArea]
set edges {}
set count [llength $corners]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $corners $index] x0 y0
  lassign [lindex $corners [expr {($index + 1) % $count}]] x1 y1
  if {$y0 == $y1} {
    set fixed $y0
    set name [expr {$y0 == [$die yMax] ? "top" : ($y0 == [$die yMin] ? "bottom" : "notch_horizontal")}]
    lappend edges [list $name x $fixed [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  } elseif {$x0 == $x1} {
    set name [expr {$x0 == [$die xMax] ? "right" : ($x0 == [$die xMin] ? "left" : "notch_vertical")}]
    lappend edges [list $name y $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    error "pin_order: the outline has a slanted edge from $x0 $y0 to $x1 $y1"
  }
}
set edge_rank {top 0 right 1 bottom 2 notch_vertical 3 notch_horizontal 4 left 5}
set edges [lsort -command {apply {{first second} {
  expr {[dict get $::edge_rank [lindex $first 0]] - [dict get $::edge_rank [lindex $second 0]]}
}}} $edges]

# Neighbour of each port, and the edge it must sit on where the floorplan fixes one
proc neighbour_of {name} {
  switch -glob -- $name {
    in_phv_* - in_credit { return {parser notch_vertical} }
    out_phv_* { return {next_segment right} }
    cfg_in_* - cfg_out_* - clk - cfg_clk - rst_n - cfg_rst_n - config_rst_n - scan_en - scan_in* - scan_out* { return {ring_clocks_scan ""} }
  }
  return ""
}

# Pins
set pins {}
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set neighbour [neighbour_of $name]
  if {$neighbour eq ""} {
    lappend failures "$name belongs to no neighbour"
    continue
  }
  lassign $neighbour group wanted_edge
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend failures "$name has [llength $bpins] pin shapes"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "$name is not placed"
    continue
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] boxes"
    continue
  }
  set box [lindex $boxes 0]
  set found ""
  foreach edge $edges {
    lassign $edge edge_name axis fixed low high
    if {$axis eq "x"} {
      set touches [expr {([$box yMin] == $fixed || [$box yMax] == $fixed) && [$box xMin] >= $low && [$box xMax] <= $high}]
      set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
      set touches [expr {([$box xMin] == $fixed || [$box xMax] == $fixed) && [$box yMin] >= $low && [$box yMax] <= $high}]
      set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$touches} {
      set found [list $edge_name $position]
      break
    }
  }
  if {$found eq ""} {
    lappend failures "$name lies on no edge of the outline"
    continue
  }
  lassign $found edge_name position
  if {$wanted_edge ne "" && $edge_name ne $wanted_edge} {
    lappend failures "$name is on the $edge_name edge, not on $wanted_edge"
  }
  lappend pins [list $group $edge_name $position $name [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "pin_order: $failure"
  }
  error "pin_order: [llength $failures] pins cannot be listed"
}

# Order
# Pins are numbered along each edge of a group, left to right or bottom to top.
set groups {parser next_segment ring_clocks_scan}
set edge_names [lmap edge $edges {lindex $edge 0}]
set ordered {}
foreach group $groups {
  set members [lsearch -all -inline -index 0 $pins $group]
  if {![llength $members]} {
    error "pin_order: no pin for $group"
  }
  foreach edge_name $edge_names {
    set order 0
    foreach pin [lsort -real -index 2 [lsearch -all -inline -index 1 $members $edge_name]] {
      lappend ordered [linsert $pin 1 [incr order]]
    }
  }
}

# Table
if {$table_file ne ""} {
  set channel [open $table_file w]
  puts $channel "# Generated by scripts/pin_order.tcl (make views) from $source_note; not for editing"
  puts $channel "# Positions in um from the outline's lower-left corner, along x on horizontal edges and y on vertical ones."
  puts $channel "# order counts the pins of a group along one edge, left to right or bottom to top."
  puts $channel ""
  puts $channel [format "%-16s %-16s %5s  %-20s %-5s %10s %10s %10s" group edge order pin layer position x y]
  foreach pin $ordered {
    lassign $pin group order edge_name position name layer x y
    puts $channel [format "%-16s %-16s %5d  %-20s %-5s %10.3f %10.3f %10.3f" $group $edge_name $order $name $layer \
      [um $position] [um $x] [um $y]]
  }
  close $channel
}

# Document
# The same table in reStructuredText, one table a neighbour.
if {$doc_file ne ""} {
  set titles {
    parser "Parser"
    next_segment "Next segment"
    ring_clocks_scan "Configuration ring, clocks, resets and scan"
  }
  set texts {
    parser {The parser sits in the notch. It drives the PHV input and takes back the credits on the
notch's vertical edge, in front of the hub, whose input registers capture the PHV.}
    next_segment {The next segment takes the PHV output on the right edge of the outline, where it
leaves stage 3's feedthrough.}
    ring_clocks_scan {The configuration ring, both clocks, both resets and scan enable come from the
top edge. Each scan port sits next to the partition whose chain it serves, so the hub's
ports lie on the notch's horizontal edge under S0 and stage 3's on the bottom edge.}
  }
  set rst {}
  lappend rst ".. Generated by scripts/pin_order.tcl (make pin-orders) from $source_note; not for editing."
  lappend rst ""
  lappend rst "Pin orders"
  lappend rst "=========="
  lappend rst ""
  lappend rst "The segment's outline is an L of [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um whose lower-left quarter is the"
  lappend rst "parser's notch. Its pins face three neighbours: the parser in the notch, the next segment on the right"
  lappend rst "and, mostly on the top edge, the configuration ring, the clock and reset sources and the tester. Positions"
  lappend rst "are in um from the lower-left corner of the outline's box, taken at the middle of the pin, along x on a"
  lappend rst "horizontal edge and along y on a vertical one. The order counts the pins of one neighbour along one"
  lappend rst "edge, from left to right or from bottom to top."
  lappend rst ""
  lappend rst "Edges"
  lappend rst "-----"
  lappend rst ""
  set rows {}
  foreach edge $edges {
    lassign $edge edge_name axis fixed low high
    set along [expr {$axis eq "x" ? "y" : "x"}]
    set pin_count [llength [lsearch -all -index 2 $ordered $edge_name]]
    lappend rows [list $edge_name "$along = [format %.3f [um $fixed]]" "[format %.3f [um $low]] to [format %.3f [um $high]]" $pin_count]
  }
  set widths {16 16 22 5}
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  lappend rst $rule
  lappend rst [format "%-16s  %-16s  %-22s  %-5s" edge line span pins]
  lappend rst $rule
  foreach row $rows {
    lappend rst [format "%-16s  %-16s  %-22s  %-5s" {*}$row]
  }
  lappend rst $rule
  foreach group $groups {
    lappend rst ""
    set title [dict get $titles $group]
    lappend rst $title
    lappend rst [string repeat - [string length $title]]
    lappend rst ""
    set members [lsearch -all -inline -index 0 $ordered $group]
    set on {}
    foreach pin $members {
      dict incr on [lindex $pin 2]
    }
    lappend rst [dict get $texts $group]
    set spoken {top top right right bottom bottom left left notch_vertical "notch's vertical" notch_horizontal "notch's horizontal"}
    if {[dict size $on] == 1} {
      lappend rst "All [llength $members] pins are on the [dict get $spoken [lindex [dict keys $on] 0]] edge."
    } else {
      set parts [lmap {edge count} $on {expr {"$count on the [dict get $spoken $edge] edge"}}]
      lappend rst "Of its [llength $members] pins, [join [lrange $parts 0 end-1] {, }] and [lindex $parts end]."
    }
    lappend rst ""
    set rule [join [lmap width {16 5 20 5 10} {string repeat = $width}] "  "]
    lappend rst $rule
    lappend rst [format "%-16s  %-5s  %-20s  %-5s  %-10s" edge order pin layer position]
    lappend rst $rule
    foreach pin [lsearch -all -inline -index 0 $ordered $group] {
      lassign $pin group order edge_name position name layer
      lappend rst [format "%-16s  %-5d  %-20s  %-5s  %10.3f" $edge_name $order $name $layer [um $position]]
    }
    lappend rst $rule
  }
  set channel [open $doc_file w]
  puts $channel [join [lmap line $rst {string trimright $line}] \n]
  close $channel
}

set summary {}
foreach group $groups {
  set members [lsearch -all -inline -index 0 $ordered $group]
  set on {}
  foreach pin $members {
    dict incr on [lindex $pin 2]
  }
  lappend summary "$group [llength $members] ([join [lmap {edge count} $on {expr {"$count on $edge"}}] {, }])"
}
puts "pin_order: [join $summary {; }]"
