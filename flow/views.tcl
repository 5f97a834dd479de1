set ::clock_tree_built 1
source flow/common.tcl

# the views are timed without the input driving cell, because the view writer folds
# it into every arc and the integrating level applies its own; a run-time copy of
# the mode's constraints leaves it out
set view_dir $build_dir/views
file mkdir $view_dir
set mode_sdc $sdc_file
set environment_file $view_dir/environment_without_drive.sdc
set handle [open constraints/common/environment.sdc]
set environment [regsub -all -line {^set_driving_cell .*$} [read $handle] ""]
close $handle
set handle [open $environment_file w]
puts $handle $environment
close $handle
set handle [open $mode_sdc]
set constraints [string map [list constraints/common/environment.sdc $environment_file] [read $handle]]
close $handle
set sdc_file $view_dir/[file tail $mode_sdc]
set handle [open $sdc_file w]
puts $handle $constraints
close $handle
open_stage 6_final

# hand-off views; this session loads the one corner that FEC_CORNERS names
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: load exactly one corner, not '$corners'"
}
# the kit has one set of extraction rules, so every corner reads the same parasitics
read_spef $build_dir/6_final_slow.spef

# shift mode gives constraints only
if {[info exists ::env(FEC_VIEW_SDC_ONLY)]} {
  write_sdc -no_timestamp $view_dir/fec_slice_[file rootname [file tail $mode_sdc]].sdc
  puts "wrote $view_dir/fec_slice_[file rootname [file tail $mode_sdc]].sdc"
  exit
}
write_timing_model -library_name fec_slice_$corner -cell_name fec_slice $view_dir/fec_slice_$corner.lib
puts "wrote $view_dir/fec_slice_$corner.lib"

# abstract, netlist and constraints once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fec_slice.lef
  write_sdc -no_timestamp $view_dir/fec_slice_[file rootname [file tail $mode_sdc]].sdc
  file copy -force $build_dir/6_final.v $view_dir/fec_slice.v
  file copy -force $build_dir/6_final.gds $view_dir/fec_slice.gds
  foreach spef_corner {slow fast} {
    file copy -force $build_dir/6_final_$spef_corner.spef $view_dir/fec_slice_$spef_corner.spef
  }
  puts "wrote $view_dir/fec_slice.lef, netlist, GDS, SPEF and SDC"
}
