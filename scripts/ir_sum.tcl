# Static drop per rail over the hierarchy: each partition's own grid plus the top's at its supply pins
source flow/platform.tcl
set role $::env(ROLE)
set nets {VDD VSS}

# Supply of the drop analysis
# Static drop is judged at the typical corner, at the nom_voltage of its cell
# libraries, as the sign-off run does (0.70 V for ASAP7, not the slow 0.63 V).
proc typical_supply {} {
  global cell_lib_files typical_corner
  set file [lindex $cell_lib_files($typical_corner) 0]
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel 200000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*"?([0-9.]+)} $text -> volts]} {
    error "no nom_voltage in $file"
  }
  return $volts
}

# Own analysis of one partition
# For development until a sign-off run of the level exists. The grid is fed at
# its block pins, cells draw a vectorless estimate (10% input activity) and
# SRAMs the specification's figures.
if {$role eq "analyze"} {
  set level $::env(LEVEL)
  set out_dir $::env(OUT_DIR)
  set_thread_count $::env(THREADS)
  read_libraries $typical_corner
  read_db $::env(ODB)
  read_sdc constraints/$level.func.sdc
  set_parasitic_estimates
  estimate_parasitics -placement
  set_power_activity -input -activity 0.1

  array set macro_milliwatts {fakeregfile_128x64 2.5 fakeram7_64x256 3.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists macro_milliwatts($master)]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_milliwatts($master) / 1000.0}]
    }
  }

  set supply [typical_supply]
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net $nets {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
  }
  puts "IR ANALYSIS DONE $level at $supply V"
  exit
}

# Reading the voltage files
# Each row is one instance terminal: Instance,Terminal,Layer,X,Y,Voltage.
# Returns {instance {drop row}} with the worst drop of each instance.
proc read_drops {file nominal} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set header [split [string trim [gets $channel]] ,]
  set instance_column [lsearch $header Instance]
  set voltage_column [lsearch $header Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $channel
    error "$file has no Instance and Voltage columns"
  }
  set worst {}
  set rows 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set instance [string map {\\ {}} [lindex $fields $instance_column]]
    set volts [lindex $fields $voltage_column]
    if {![string is double -strict $volts]} {
      close $channel
      error "$file: unparsed line: $line"
    }
    incr rows
    set drop [expr {abs($volts - $nominal)}]
    if {![dict exists $worst $instance] || $drop > [lindex [dict get $worst $instance] 0]} {
      dict set worst $instance [list $drop $line]
    }
  }
  close $channel
  if {!$rows} {
    error "$file has no voltages"
  }
  return $worst
}

proc worst_of {drops} {
  set best [list -1 ""]
  dict for {instance entry} $drops {
    if {[lindex $entry 0] > [lindex $best 0]} {
      set best [list [lindex $entry 0] [lindex $entry 1] $instance]
    }
  }
  return $best
}

# A folder holds signoff's NET.voltage.csv; anything else is the prefix of the
# flow's PREFIX.NET.voltage.
proc voltage_file {source net} {
  if {[file isdirectory $source]} {
    return $source/$net.voltage.csv
  }
  if {[file exists $source.$net.voltage]} {
    return $source.$net.voltage
  }
  error "no $net voltages at $source (neither $source/$net.voltage.csv nor $source.$net.voltage)"
}

set total_limit 3.0
array set share_limit {mau_stage 1.0 mau_hub 1.0 mau_top 2.0}
set sources(mau_stage) $::env(STAGE_IR)
set sources(mau_hub) $::env(HUB_IR)
set sources(mau_top) $::env(TOP_IR)

set failures 0
proc pct {volts} {
  global supply
  return [expr {100.0 * $volts / $supply}]
}

# A missing or unreadable input fails the check with its reason.
if {[catch {
  # Partition instances of the top
  set channel [open $::env(TOP_NETLIST)]
  set placements {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(mau_stage|mau_hub)\s+\\?(\S+)\s*\(} $line -> level instance]} {
      dict set placements $instance $level
    }
  }
  close $channel
  if {![dict size $placements]} {
    error "$::env(TOP_NETLIST) places no partition"
  }

  set supply [typical_supply]
  puts [format "supply %.3f V (typical corner), limit %.1f%% per rail, shares: partition %.1f%%, top %.1f%%" \
    $supply $total_limit $share_limit(mau_stage) $share_limit(mau_top)]

  foreach net $nets {
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]

    # Each level alone
    foreach level {mau_stage mau_hub mau_top} {
      set file [voltage_file $sources($level) $net]
      set drops($level) [read_drops $file $nominal]
      lassign [worst_of $drops($level)] volts line instance
      set own($level) $volts
      set flag ""
      if {[pct $volts] > $share_limit($level) + 1e-9} {
        set flag [format "  over its share of %.1f%%" $share_limit($level)]
      }
      puts [format "%s %-9s own grid %6.2f mV %5.2f%%  at %s%s  (%s)" $net $level [expr {$volts * 1e3}] [pct $volts] \
        $instance $flag $file]
    }

    # Each partition copy, with the top's drop at its supply pins
    set rail_worst [list $own(mau_top) "top's own grid alone"]
    dict for {instance level} $placements {
      if {![dict exists $drops(mau_top) $instance]} {
        puts "FAIL $net: the top's voltages have no row for $instance"
        incr failures
        continue
      }
      set at_pins [lindex [dict get $drops(mau_top) $instance] 0]
      set sum [expr {$own($level) + $at_pins}]
      puts [format "%s %-9s %-9s top at its pins %6.2f mV %5.2f%% + own %5.2f%% = %5.2f%%" $net $instance $level \
        [expr {$at_pins * 1e3}] [pct $at_pins] [pct $own($level)] [pct $sum]]
      if {$sum > [lindex $rail_worst 0]} {
        set rail_worst [list $sum $instance]
      }
    }
    lassign $rail_worst volts where
    set line [format "%s rail worst %6.2f mV %5.2f%% at %s" $net [expr {$volts * 1e3}] [pct $volts] $where]
    if {[pct $volts] > $total_limit + 1e-9} {
      puts "FAIL $line, over the limit of $total_limit%"
      incr failures
    } else {
      puts $line
    }
    puts [format "ir_sum_%s_pct %.3f" $net [pct $volts]]
  }
} message]} {
  puts "FAIL cannot run: $message"
  incr failures
}

if {$failures} {
  puts "IR CHECK FAIL"
} else {
  puts "IR CHECK PASS"
}
