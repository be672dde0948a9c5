# mau_top abstract for the switch: timing view of one corner, and the LEF once

source flow/platform.tcl
source flow/top_common.tcl
set build_dir $::env(TOP_BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set block_timing_view 1

read_libraries [list $corner]
read_liberty $::env(STAGE_VIEWS)/mau_stage_$corner.lib
read_liberty $::env(HUB_VIEWS)/mau_hub_$corner.lib
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/mau_top.func.sdc
read_spef $build_dir/final.spef

file mkdir $build_dir/abstract
write_timing_model -library_name mau_top_$corner -cell_name mau_top $build_dir/abstract/mau_top_$corner.lib
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/mau_top.lef
}
