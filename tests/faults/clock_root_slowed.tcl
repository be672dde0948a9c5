# deliberate test bug: the clock buffers at mau_hub's clk pin become delay cells, so the hub is clocked late
set source_odb [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/mau_hub/final.odb"}]
set fault_odb [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $source_odb}]
read_db $source_odb
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set swapped 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst swapMaster $delay_cell]} {
    incr swapped
  }
}
if {!$swapped} {
  error "no clock buffer at the clk pin of $source_odb"
}
write_db $fault_odb
puts "swapped $swapped clock buffers to HB4xp67 in $fault_odb"
