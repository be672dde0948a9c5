# Threshold flavours over the assembly, each partition counted once a placement
set share_limit 28.0
set databases [dict create mau_stage $::env(STAGE_ODB) mau_hub $::env(HUB_ODB) mau_top $::env(TOP_ODB)]
array set flavour_of {L LVT R RVT SL SLVT}

# Cells with a logic function count: taps, fill and decap have no signal pin.
proc count_level {file} {
  global flavour_of
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  set block [$chip getBlock]
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set placements [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr placements $name
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      lappend unknown $name
      continue
    }
    dict incr counts $flavour_of($tag)
  }
  set result [list [$block getName] $counts $placements [lsort -unique $unknown]]
  odb::dbDatabase_destroy $db
  return $result
}

set failures 0
dict for {level file} $databases {
  lassign [count_level $file] name counts placements unknown
  if {$name ne $level} {
    puts "FAIL $file holds $name, not $level"
    incr failures
  }
  if {[llength $unknown]} {
    puts "FAIL $level: cells of no known flavour: [join [lrange $unknown 0 9] {, }]"
    incr failures
  }
  set level_counts($level) $counts
  set level_placements($level) $placements
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%-10s %7d cells  LVT %6d  RVT %6d  SLVT %6d  SLVT %5.1f%%  (%s)" $level $total \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}] $file]
}

# Placements come from the top
set copies(mau_top) 1
foreach level {mau_stage mau_hub} {
  set copies($level) 0
  if {[dict exists $level_placements(mau_top) $level]} {
    set copies($level) [dict get $level_placements(mau_top) $level]
  }
  if {$copies($level) == 0} {
    puts "FAIL mau_top places no $level"
    incr failures
  }
}
foreach level [dict keys $level_placements(mau_top)] {
  if {$level ni {mau_stage mau_hub} && ![string match fake* $level]} {
    puts "FAIL mau_top places $level, which this check does not count"
    incr failures
  }
}

set sums [dict create LVT 0 RVT 0 SLVT 0]
foreach level {mau_stage mau_hub mau_top} {
  dict for {flavour count} $level_counts($level) {
    dict incr sums $flavour [expr {$count * $copies($level)}]
  }
}
set total [tcl::mathop::+ {*}[dict values $sums]]
if {$total == 0} {
  puts "FAIL no standard cells counted"
  incr failures
  set share 0.0
} else {
  set share [expr {100.0 * [dict get $sums SLVT] / $total}]
}
puts [format "assembly   %7d cells  LVT %6d  RVT %6d  SLVT %6d  SLVT %5.1f%%  (stage x%d, hub x%d, top x1)" $total \
  [dict get $sums LVT] [dict get $sums RVT] [dict get $sums SLVT] $share $copies(mau_stage) $copies(mau_hub)]
if {$share > $share_limit} {
  puts [format "FAIL SLVT share %.2f%% is above the limit of %.1f%%" $share $share_limit]
  incr failures
}
puts [format "slvt_share_pct %.2f" $share]
if {$failures} {
  puts "SLVT CHECK FAIL"
} else {
  puts "SLVT CHECK PASS"
}
