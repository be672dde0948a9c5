# Extraction, sign-off timing of the routed partition, and its final files
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.tcl
source flow/partition_reports.tcl
set_thread_count $::env(THREADS)

read_libraries [list $slow_corner $fast_corner]
read_db $out_dir/10_eco_swap.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
file mkdir $out_dir/reports

# Net names
# The clock tree step names each delay stage's net after its buffer. In a SPEF a node of such a net
# (clock_gate_delay_5:8) reads as a pin of the instance, and its parasitics were lost (STA-1652).
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Final files
# extract_parasitics drops the router's patch wires (the minimum-area patches), so the database and
# the DEF are written before it.
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_db $out_dir/final.odb

# Extraction
# The kit's extraction rules have one process corner, so both timing corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/final.spef
}

# Timing on extracted parasitics, functional mode with scan enable held low
write_slack_summary $out_dir/reports/final_slack.txt final
write_timing_paths $out_dir/reports/final_timing.txt
report_clock_skew -setup -digits 1 > $out_dir/reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $out_dir/reports/final_skew.txt
write_clock_arrivals $out_dir/reports/final_clock_arrival.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/final_electrical.txt
report_design_area

