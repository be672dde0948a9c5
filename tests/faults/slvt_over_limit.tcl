# deliberate test bug: every mau_stage logic cell that has an SLVT twin is swapped to it, far above the 28% limit
set source_odb [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/mau_stage/final.odb"}]
set fault_odb [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source_odb}]
read_db $source_odb
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
write_db $fault_odb
puts "swapped $swapped cells to SLVT in $fault_odb"
