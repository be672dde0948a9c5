# deliberate test bug: one cell of mau_stage sees 3.5% of static drop on VDD in the sign-off voltages
set file [expr {$argc ? [lindex $argv 0] : "build/signoff/mau_stage/ir/VDD.voltage.csv"}]

# 3.5% of the typical corner's 0.70 V, which the drop analysis uses
set faulty_volts [expr {0.70 * (1 - 0.035)}]

set channel [open $file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set header [split [lindex $lines 0] ,]
set column [lsearch $header Voltage]
if {$column < 0 || [llength $lines] < 2} {
  error "$file has no Voltage column or no rows"
}
set row [split [lindex $lines 1] ,]
lset row $column [format %.6f $faulty_volts]
lset lines 1 [join $row ,]

set channel [open $file w]
puts $channel [join $lines \n]
close $channel
puts "set [lindex $row 0] to $faulty_volts V in $file"
