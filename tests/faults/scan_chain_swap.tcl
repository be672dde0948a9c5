# deliberate test bug: two flops of chains 3 and 4 swap their SI nets, so each chain runs on in the other
# The database that scripts/scan_shift.sh reads, changed in place with FAULT_IN_PLACE=1
set level [expr {[info exists ::env(FAULT_LEVEL)] ? $::env(FAULT_LEVEL) : "mau_stage"}]
set source_odb [expr {[file exists build/$level/final.odb] ? "build/$level/final.odb" : "build/$level/4_place.odb"}]
if {[info exists ::env(FAULT_IN)]} {
  set source_odb $::env(FAULT_IN)
}
set fault_odb build/sim_checks/faults/scan_chain_swap.odb
if {[info exists ::env(FAULT_IN_PLACE)]} {
  set fault_odb $source_odb
}
read_db $source_odb
set block [ord::get_db_block]

# The SI load of a net, searched through the port, hold and repair buffers and inverters in front of it
proc scan_load {net} {
  set frontier [list $net]
  for {set hop 0} {$hop < 10 && [llength $frontier]} {incr hop} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# The flop a few dozen places down a chain
proc chain_flop {block chain steps} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flop ""
  for {set step 0} {$step <= $steps} {incr step} {
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    set flop $next
    set net [[$flop findITerm QN] getNet]
  }
  if {$step <= $steps} {
    error "scan_chain_swap: chain $chain ends or branches after $step flops"
  }
  return $flop
}

set first [chain_flop $block 3 40]
set second [chain_flop $block 4 40]
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "scan_chain_swap: SI of [$first getName] and [$second getName] swapped"

file mkdir [file dirname $fault_odb]
write_db $fault_odb
