# mau_top final files, then extraction and timing of the routed top at SS and FF

source flow/platform.tcl
source flow/top_common.tcl
set build_dir $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
foreach corner [list $slow_corner $fast_corner] {
  read_liberty -corner $corner $::env(STAGE_VIEWS)/mau_stage_$corner.lib
  read_liberty -corner $corner $::env(HUB_VIEWS)/mau_hub_$corner.lib
}
read_db $build_dir/8_eco.odb
set ::clock_tree_built 1

# Final files
# They are written before the extraction, which drops the router's patches.
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_db $build_dir/final.odb

# Extraction
# The kit's extraction rules have one process corner, so both timing corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_sdc constraints/mau_top.func.sdc
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/final.spef
}

# Timing, functional mode with scan enable held low
write_top_slack $build_dir/final.slack
write_top_paths $build_dir/final.timing
write_clock_report $build_dir/final.clock
report_clock_skew -setup -digits 1 > $build_dir/final.skew
report_clock_skew -hold -digits 1 >> $build_dir/final.skew
