# mau_top synthesis, with mau_stage and mau_hub kept as black boxes

yosys -import
source flow/platform.tcl
set build_dir $::env(TOP_BUILD)
file mkdir $build_dir

# Cells and SRAM macros as black boxes
foreach file [concat $cell_lib_files($slow_corner) $macro_libs] {
  read_liberty -lib $file
}

# RTL
# The partitions' RTL gives only their ports here. Their bodies are built and
# hardened on their own, and come back as abstracts at the floorplan.
set rtl_files [lsort [glob rtl/mau_*.sv]]
read_slang --ignore-assertions --top mau_top --blackboxed-module mau_stage --blackboxed-module mau_hub {*}$rtl_files
hierarchy -check -top mau_top

# Reset registers
# The partitions' reset registers load the same value as one another, and the merge of equal cells
# would make one register of them again, so the registers of the reset pipelines are kept.
yosys proc
yosys setattr -set keep 1 {t:$dff} {n:*u_reset.*} %i

# The partition instances carry their modules' default parameters, which the
# abstracts don't have and OpenROAD's netlist reader refuses.
set partition_cells [tee -q -s result.string dump t:mau_stage t:mau_hub]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $partition_cells] {
  setparam -unset $name t:mau_stage t:mau_hub
}

# Generic synthesis
synth -top mau_top -flatten -noabc
opt -purge

# Flops keep the names of their registers, for scan and equivalence
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib_file {*}$dont_use_args
opt

# Logic, mapped for delay
# The top holds little logic, so LVT and RVT serve and SLVT stays out.
setundef -zero
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach file $cell_lib_files($slow_corner) {
  if {![string match *_SLVT_* $file]} {
    lappend liberty_args -liberty $file
  }
}
abc -D 1000 -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Ties and clean-up
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge
check -assert -mapped

# Reports
tee -o $build_dir/1_synth.stat stat {*}$liberty_args
set cell_count [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set flop_count [llength [split [string trim [tee -q -s result.string select -list t:DFF* t:SDF*]] "\n"]]
set channel [open $build_dir/1_synth.summary w]
puts $channel "cells $cell_count"
puts $channel "flops $flop_count"
close $channel

write_verilog -noexpr -nohex -nodec -noattr $build_dir/1_synth.v
