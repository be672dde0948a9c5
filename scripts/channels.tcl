# Channels of the top: every gap between facing partition edges, and between a partition and the outline
set channel_limit 12.0
set tolerance 0.001

set db [odb::dbDatabase_create]
odb::read_db $db $::env(TOP_ODB)
if {[$db getChip] eq "NULL"} {
  error "$::env(TOP_ODB) holds no design"
}
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
if {[$block getName] ne "mau_top"} {
  error "$::env(TOP_ODB) holds [$block getName], not mau_top"
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# Partitions and the top's bus registers
# The reset registers that stand beside each partition's reset pin are no bus station, so a channel
# that holds only those is still a plain channel.
set partitions {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    dict set partitions [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    if {[$inst isPlaced] && ![string match *rst_n* [$inst getName]]} {
      lappend registers [list [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
if {[dict size $partitions] < 2} {
  error "the top holds [dict size $partitions] partitions"
}
puts "partitions [dict size $partitions], top bus registers placed [llength $registers]"

# Outline edges
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
set corners {}
for {set k 0} {$k < [$points size]} {incr k} {
  set point [$points get $k]
  lappend corners [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $corners 0] ne [lindex $corners end]} {
  lappend corners [lindex $corners 0]
}
set outline_x {}
set outline_y {}
for {set k 1} {$k < [llength $corners]} {incr k} {
  lassign [lindex $corners [expr {$k - 1}]] x0 y0
  lassign [lindex $corners $k] x1 y1
  if {$x0 == $x1 && $y0 != $y1} {
    lappend outline_x [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } elseif {$y0 == $y1 && $x0 != $x1} {
    lappend outline_y [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  } elseif {$x0 != $x1} {
    error "the outline has a slanted edge"
  }
}
puts "outline [llength [lrange $corners 1 end]] corners: [join [lrange $corners 1 end] {, }]"

# Partitions against each other and the outline
set failures 0
set names [dict keys $partitions]
foreach first $names {
  lassign [dict get $partitions $first] x0 y0 x1 y1
  foreach second $names {
    if {$second eq $first} {
      continue
    }
    lassign [dict get $partitions $second] u0 v0 u1 v1
    if {min($x1, $u1) - max($x0, $u0) > $tolerance && min($y1, $v1) - max($y0, $v0) > $tolerance} {
      puts "FAIL $first overlaps $second"
      incr failures
    }
  }
}

# Obstacles that a partition edge can face: {position low high name}
# A side looks along the axis in the direction given; an edge with no span on
# that axis is not an obstacle.
proc obstacles {side} {
  global partitions outline_x outline_y
  set found {}
  switch $side {
    right - left {
      foreach edge $outline_x {
        lassign $edge x low high
        lappend found [list $x $low $high outline]
      }
      dict for {name box} $partitions {
        lassign $box x0 y0 x1 y1
        lappend found [list [expr {$side eq "right" ? $x0 : $x1}] $y0 $y1 $name]
      }
    }
    top - bottom {
      foreach edge $outline_y {
        lassign $edge y low high
        lappend found [list $y $low $high outline]
      }
      dict for {name box} $partitions {
        lassign $box x0 y0 x1 y1
        lappend found [list [expr {$side eq "top" ? $y0 : $y1}] $x0 $x1 $name]
      }
    }
  }
  return $found
}

# Gaps in front of one partition edge, split where the nearest obstacle changes
proc gaps {name side} {
  global partitions tolerance
  lassign [dict get $partitions $name] x0 y0 x1 y1
  switch $side {
    right { set edge $x1; set low $y0; set high $y1; set sign 1 }
    left { set edge $x0; set low $y0; set high $y1; set sign -1 }
    top { set edge $y1; set low $x0; set high $x1; set sign 1 }
    bottom { set edge $y0; set low $x0; set high $x1; set sign -1 }
  }
  set candidates {}
  set cuts [list $low $high]
  foreach obstacle [obstacles $side] {
    lassign $obstacle position from to owner
    if {$owner eq $name} {
      continue
    }
    set distance [expr {$sign * ($position - $edge)}]
    if {$distance < -$tolerance || $to <= $low || $from >= $high} {
      continue
    }
    lappend candidates [list [expr {max(0.0, $distance)}] $from $to $owner $position]
    foreach cut [list $from $to] {
      if {$cut > $low && $cut < $high} {
        lappend cuts $cut
      }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set pieces {}
  for {set k 1} {$k < [llength $cuts]} {incr k} {
    set from [lindex $cuts [expr {$k - 1}]]
    set to [lindex $cuts $k]
    if {$to - $from < $tolerance} {
      continue
    }
    set middle [expr {($from + $to) / 2}]
    set nearest ""
    foreach candidate $candidates {
      lassign $candidate distance span_low span_high
      if {$span_low < $middle && $span_high > $middle && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest $candidate
      }
    }
    if {$nearest eq ""} {
      error "$name $side edge faces neither a partition nor the outline between $from and $to um"
    }
    lassign $nearest distance - - owner
    set last [lindex $pieces end]
    if {[llength $last] && [lindex $last 0] eq $owner && abs([lindex $last 1] - $distance) < $tolerance \
        && abs([lindex $last 3] - $from) < $tolerance} {
      lset pieces end 3 $to
    } else {
      lappend pieces [list $owner $distance $from $to]
    }
  }
  return $pieces
}

proc registers_inside {x0 y0 x1 y1} {
  global registers
  set inside {}
  foreach register $registers {
    lassign $register name x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend inside $name
    }
  }
  return $inside
}

# Register groups by their leading name, for the report
proc groups {names} {
  set counts {}
  foreach name $names {
    regsub {(\\?\[.*|_reg.*|\..*)$} $name {} group
    dict incr counts $group
  }
  set words {}
  dict for {group count} $counts {
    lappend words "$group $count"
  }
  return [join [lrange $words 0 3] ", "][expr {[dict size $counts] > 4 ? ", ..." : ""}]
}

set opposite [dict create right left left right top bottom bottom top]
set plain 0
set stations 0
foreach name [lsort $names] {
  lassign [dict get $partitions $name] x0 y0 x1 y1
  foreach side {left right bottom top} {
    foreach piece [gaps $name $side] {
      lassign $piece owner width from to
      # A gap to another partition is reported once, from its left or lower side.
      if {$owner ne "outline" && $side in {left bottom}} {
        continue
      }
      set length [expr {$to - $from}]
      switch $side {
        right { set box [list $x1 $from [expr {$x1 + $width}] $to] }
        left { set box [list [expr {$x0 - $width}] $from $x0 $to] }
        top { set box [list $from $y1 $to [expr {$y1 + $width}]] }
        bottom { set box [list $from [expr {$y0 - $width}] $to $y0] }
      }
      if {$owner eq "outline"} {
        set facing "outline"
      } else {
        set facing "$owner [dict get $opposite $side]"
      }
      set inside [registers_inside {*}$box]
      set where [format "(%.3f %.3f %.3f %.3f)" {*}$box]
      set label [format "%-28s %8.3f um wide %8.3f um long" "$name $side | $facing" $width $length]
      if {$width < $tolerance} {
        puts "abutted   $label"
      } elseif {$length < $width} {
        puts "open      $label  $where  a channel running the other way ends here, or open area"
      } elseif {[llength $inside]} {
        incr stations
        puts "station   $label  $where  [llength $inside] top registers: [groups $inside]"
      } else {
        incr plain
        if {$width > $channel_limit + $tolerance} {
          puts "FAIL plain $label  $where  over the limit of $channel_limit um"
          incr failures
        } else {
          puts "plain     $label  $where"
        }
      }
    }
  }
}
puts "channels: $plain plain, $stations with a station"
if {$plain + $stations == 0} {
  puts "FAIL no channel found"
  incr failures
}
if {$failures} {
  puts "CHANNEL CHECK FAIL"
} else {
  puts "CHANNEL CHECK PASS"
}
