# mau_top GDS with KLayout (tclsh flow/top_gds.tcl DEF GDS [PARTITION_GDS ...])

source flow/platform.tcl
lassign $argv def_file gds_file
set partition_gds [lrange $argv 2 end]

# Technology file
# KLayout reads a DEF's LEFs from the paths in the .lyt, counted from the DEF's folder when they
# are relative, and a wrong path only warns and drops the vias. This copy names every LEF by its
# absolute path, the partitions' abstracts among them.
set lefs [concat $tech_lef $cell_lefs $::env(STAGE_LEF) $::env(HUB_LEF)]
set channel [open $platform_dir/KLayout/asap7.lyt]
set text [read $channel]
close $channel
set entries ""
foreach lef $lefs {
  if {![file exists $lef]} {
    error "gds: no LEF $lef"
  }
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*</lef-files>} $text $entries text]} {
  error "gds: the kit's .lyt names no LEF"
}
set lyt_file [file rootname $gds_file].lyt
set channel [open $lyt_file w]
puts -nonewline $channel $text
close $channel

# Stream and merge
# The kit has GDS for its cell libraries but none for the fakeram and fakeregfile macros inside
# the partitions, so those cells may stay empty, and only those.
if {![info exists ::env(GDS_ALLOW_EMPTY)]} {
  set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile).*}
}
set inputs [concat $cell_gds $partition_gds]
foreach file $inputs {
  if {![file exists $file]} {
    error "gds: no GDS $file"
  }
}
exec klayout -zz -rd design_name=mau_top -rd in_def=$def_file -rd in_files=[join $inputs " "] \
  -rd seal_file= -rd out_file=$gds_file -rd tech_file=$lyt_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $gds_file]} {
  error "gds: KLayout wrote no $gds_file"
}
