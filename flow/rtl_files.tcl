# RTL files of one level, from the patterns in its settings, for make's input stamps
set channel [open flow/[lindex $argv 0].tcl]
set text [read $channel]
close $channel
if {![regexp {set rtl_patterns \{([^\}]*)\}} $text -> patterns]} {
  error "rtl_files: no rtl_patterns in flow/[lindex $argv 0].tcl"
}
set files {}
foreach pattern $patterns {
  foreach file [lsort [glob -nocomplain rtl/$pattern]] {
    if {$file ni $files} {
      lappend files $file
    }
  }
}
puts [join $files " "]
