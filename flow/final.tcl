set ::clock_tree_built 1
source flow/common.tcl
# the ECO database, or the routed one where the ECO stages are left out
set previous 5_3_reroute
if {[info exists ::env(FEC_FINAL_INPUT)]} {
  set previous $::env(FEC_FINAL_INPUT)
}
open_stage $previous

# filler
# plain fillers only, because decap cells placed after routing can break spacing to the wires
set filler_masters {}
foreach vt $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement -verbose
check_supplies 1

# database, DEF and netlist
# extraction drops the router's patches, so these are written first
write_stage 6_final
write_def $build_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# parasitics
# the kit has one set of extraction rules, so both corners get the same values
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final_$corner.spef
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

set report $build_dir/reports/6_final.rpt
tee -quiet -file $report {report_design_area}
set handle [open $report a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set line [format "%s: setup wns %s tns %s, hold wns %s tns %s" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 2] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
    [sta::format_time [sta::worst_slack_scene $scene min] 2] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
  puts $line
  puts $handle $line
}
close $handle
tee -append -file $report {report_clock_skew -setup -scenes slow}
tee -append -file $report {report_checks -path_delay max -scenes slow -format slack_only}
tee -append -file $report {report_checks -path_delay min -scenes fast -format slack_only}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 20 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# layout stream
# KLayout reads the DEF with the LEFs named in the technology file, and a relative name
# there counts from the DEF's folder, so the copy written here names them in full;
# the SRAMs have no layout and stay empty cells
set technology_file $build_dir/klayout.lyt
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
set lef_elements ""
foreach lef $lef_files {
  append lef_elements "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_elements technology
set handle [open $technology_file w]
puts -nonewline $handle $technology
close $handle

set gds_files {}
foreach vt $vt_tags {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=fec_slice \
  -rd in_def=[file normalize $build_dir/6_final.def] \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=[file normalize $build_dir/6_final.gds] \
  -rd tech_file=[file normalize $technology_file] \
  -rd layer_map= \
  -r $flow_home/util/def2stream.py \
  >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"

# no withdrawn macro in the netlist or the layout
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
exec $python scripts/check_no_256x64 $build_dir/6_final.v $build_dir/6_final.gds >@ stdout 2>@ stderr
