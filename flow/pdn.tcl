# Supply grid: rails on M1 and M2, straps on M5 and M6, macro pins on M4 reached from M5
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

# Connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) -spacing $strap_spacing($layer) \
    -pitch $strap_pitch($layer) -offset $strap_offset($layer)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The SRAM supply pins are M4 bars across the macro, joined by the M5 straps that pass over it.
# Where a level sets strap_dense_macros, those macros get M5 straps of their own at a finer pitch.
set plain_macros $macro_names
if {[info exists strap_dense_macros]} {
  set plain_macros {}
  foreach name $macro_names {
    if {$name ni $strap_dense_macros} {
      lappend plain_macros $name
    }
  }
  define_pdn_grid -name dense_macros -macro -cells $strap_dense_macros -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid dense_macros -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) \
    -pitch $macro_strap_pitch -offset $strap_offset(M5)
  add_pdn_connect -grid dense_macros -layers {M4 M5}
  add_pdn_connect -grid dense_macros -layers {M5 M6}
}
if {[llength $plain_macros]} {
  define_pdn_grid -name macros -macro -cells $plain_macros -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

# No M6 pin may sit on a strap row.
set clashes 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach pin [$bterm getBPins] {
          foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "M6"} {
              continue
            }
            if {[$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
              puts "pdn: pin [$bterm getName] lies on a [$net getName] strap"
              incr clashes
            }
          }
        }
      }
    }
  }
}
if {$clashes} {
  error "pdn: $clashes pins on M6 straps"
}

write_db $out_dir/3_pdn.odb
