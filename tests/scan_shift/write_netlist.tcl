# Scanned netlist of one level from its database, without the physical-only cells
read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP|CORE_ANTENNACELL)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
set block [ord::get_db_block]
puts "write_netlist: [$block getName], [llength [$block getInsts]] instances, from $::env(SCAN_ODB)"
