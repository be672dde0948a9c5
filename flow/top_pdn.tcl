# mau_top power grid: M8 and M9 mesh fed from bumps, M7 straps, rails in the top's rows

source flow/platform.tcl
set build_dir $::env(TOP_BUILD)
set_thread_count $::env(THREADS)
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M8 and M9 carry no signals, so they are filled with pairs of 2 um straps
# (the kit's widest) every 6 um. Each rail then has a third of both layers,
# because M9 alone, at 0.4 ohm a square, drops several percent between bumps
# 50 um apart. M7 straps join the mesh to the rails of the top's rows and, over
# the partitions, to their M6 straps. They are kept to one pair every 10.8 um
# here, because the channels need M3 to M7 for signals: with a pair every 5.4 um
# the stacks from the rails to M7 left the global route with 113,108 overflows
# on M4 to M7 (top_trial_13) where top_route_12 had none. Over the partitions a second pair
# stands between each two (below).
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top_grid -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

# Via pitches
# pdngen's default cut arrays break the kit's cut spacing above M6 (V6, V7
# at 45 nm, V8 at 57 nm), so the cut pitch is set by hand on those layers.
# The stacks from the rails to M7 end in V6 too, and with the default pitch
# they gave 44,660 V6 spacing errors in the top's rows (top_signoff_01).
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their own grids end in M6 straps, which the top's M7 straps cross and join.
define_pdn_grid -name partition_grid -macro -cells {mau_stage mau_hub} -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

pdngen

# Straps over the partitions
# Each partition draws its current through the crossings of the top's M7 straps with its own M6
# straps, and with a pair every 10.8 um the top's drop reached 2.43% on VDD at S2 and 2.09% on VSS
# at S3 against its 2.0% (signoff_top_14). With a pair every 5.4 um over the whole die, the drop of
# the same floorplan and partition powers, by the grid solver with sign-off's layer resistances,
# read 1.72% and 1.61% (2.20% with pairs twice as wide every 10.8 um; top_grid_01), but the
# channels overflowed (above). pdngen cannot give a partition's grid straps of its own here
# (PDN-0179 in the channel between S0 and the hub), so each pair of the top's M7 straps that
# crosses a partition gets a copy 5.4 um to its right, over that partition alone, with the same
# vias as the original at the same heights: to the partition's M6 straps and to the M8 mesh. With
# these copies the same solver reads 1.73% and 1.61% (top_grid_01).
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set shift [ord::microns_to_dbu 5.4]
set margin [ord::microns_to_dbu 1.0]
set m7 [[ord::get_db_tech] findLayer M7]
set added_straps 0
set added_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [via_layers $box] via bottom top
        if {"$bottom $top" in {{M6 M7} {M7 M8}}} {
          lassign [$box getViaXY] x y
          lappend vias [list $x $y $via "$bottom $top"]
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set done {}
    foreach strap $straps {
      set x_low [expr {[$strap xMin] + $shift}]
      set x_high [expr {[$strap xMax] + $shift}]
      if {[$strap xMin] < [$outline xMin] + $margin || $x_high > [$outline xMax] - $margin || $x_low in $done} {
        continue
      }
      lappend done $x_low
      # A copy is made only where the original joins both the partition's straps and the mesh.
      set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
      set copied {}
      set joins {}
      foreach entry $vias {
        lassign $entry x y via layers
        if {abs($x - $centre) <= 2 && $y > [$outline yMin] && $y < [$outline yMax]} {
          lappend copied [list [expr {$x + $shift}] $y $via]
          dict set joins $layers 1
        }
      }
      if {[dict size $joins] < 2} {
        continue
      }
      odb::dbSBox_create $swire $m7 $x_low [$outline yMin] $x_high [$outline yMax] STRIPE
      incr added_straps
      foreach entry $copied {
        lassign $entry x y via
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr added_vias
      }
    }
  }
}
puts "partition straps: $added_straps M7 straps and $added_vias vias added over the partitions"
if {$added_straps == 0} {
  error "no M7 strap was added over a partition"
}

# Bumps
# Each rail is fed at points on a 50 um grid, VDD and VSS offset by half a
# pitch in both directions. A point sits on the rail's M9 strap nearest to its
# column, as a square of the strap's width, which is how signoff reads a bump
# source. pdngen leaves supply pins where its straps meet the die edge. They
# are removed, because the bumps are the only feed.
set bump_pitch 50.0
set bump_file [open $build_dir/3_pdn.bumps w]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach {net_name first} {VDD 12.5 VSS 37.5} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  set count 0
  for {set column $first} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
    set target [ord::microns_to_dbu $column]
    set nearest ""
    foreach box $straps {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$nearest eq "" || abs($x - $target) < abs($nearest - $target)} {
        set nearest $x
      }
    }
    foreach box $straps {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      if {$x != $nearest} {
        continue
      }
      for {set y [ord::microns_to_dbu $first]} {$y + $half <= [$box yMax]} {incr y [ord::microns_to_dbu $bump_pitch]} {
        if {$y - $half < [$box yMin]} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
        puts $bump_file [format "%s M9 %.3f %.3f" $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no bump point lands on a $net_name strap"
  }
  puts "$net_name: $count bump points"
}
close $bump_file

# Checks and checkpoint
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb
