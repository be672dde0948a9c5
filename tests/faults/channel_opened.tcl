# deliberate test bug: u_stage2 moves 10 um to the right, which opens a 14 um plain channel beside u_stage1
set source_odb [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/mau_top/final.odb"}]
set fault_odb [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source_odb}]
read_db $source_odb
set block [ord::get_db_block]

set stage [$block findInst u_stage2]
set status [$stage getPlacementStatus]
lassign [$stage getLocation] x y
$stage setPlacementStatus PLACED
$stage setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$stage setPlacementStatus $status
write_db $fault_odb
puts "moved u_stage2 by 10 um in $fault_odb"
