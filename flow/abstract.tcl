# Abstract of a partition for the top: timing view of one corner, and the LEF once
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
source flow/platform.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_libraries [list $corner]
set block_timing_view 1

# The routed view counts every arc through the block's own tree on extracted wires. The placed
# view, which only CI's early run of the top reads, has ideal clock pins and estimated wires.
if {$source eq "final"} {
  read_db $out_dir/final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  read_spef $out_dir/final.spef
  set view_dir $out_dir/abstract
} elseif {$source eq "placed"} {
  read_db $out_dir/4_place.odb
  read_sdc constraints/$level.func.sdc
  set_parasitic_estimates
  estimate_parasitics -placement
  set view_dir $out_dir/placed
} else {
  error "abstract: ABSTRACT_SOURCE is $source, not final or placed"
}

file mkdir $view_dir
write_timing_model -library_name ${level}_$corner -cell_name $top_module $view_dir/${level}_$corner.lib
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
