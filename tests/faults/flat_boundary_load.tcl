# deliberate test bug: the top's wire into u_stage1/phv_i_valid carries a thousand times its capacitance
set files [expr {$argc ? $argv : [glob build/signoff/mau_top/parasitics/*.spef]}]

foreach file $files {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  # The stage copy's name may stand in the name map.
  set names [list u_stage1]
  foreach line $lines {
    if {[regexp {^(\*\d+)\s+u_stage1$} $line -> key]} {
      lappend names $key
    }
  }

  # The net whose connections hold the pin
  set start -1
  set found -1
  for {set k 0} {$k < [llength $lines]} {incr k} {
    set line [lindex $lines $k]
    if {[string match {\*D_NET *} $line]} {
      set start $k
    }
    foreach name $names {
      if {[string match "\\*I $name:phv_i_valid *" $line]} {
        set found $start
      }
    }
    if {$found >= 0} {
      break
    }
  }
  if {$found < 0} {
    error "$file has no net on u_stage1/phv_i_valid"
  }

  set section ""
  for {set k $found} {$k < [llength $lines]} {incr k} {
    set words [regexp -all -inline {\S+} [lindex $lines $k]]
    if {[lindex $words 0] in {*CONN *CAP *RES}} {
      set section [lindex $words 0]
    } elseif {[lindex $words 0] eq "*END"} {
      break
    } elseif {$section eq "*CAP"} {
      lset words end [expr {[lindex $words end] * 1000}]
      lset lines $k [join $words]
    }
  }

  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "loaded the net at line [expr {$found + 1}] of $file"
}
