set ::clock_tree_built 1
source flow/common.tcl
open_stage 4_cts

proc report_corners {report title} {
  set handle [open $report a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%s, %s: setup wns %s tns %s, hold wns %s tns %s" $title $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 2] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
      [sta::format_time [sta::worst_slack_scene $scene min] 2] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# routing layers
# M8 and M9 carry only the supply mesh; clocks stay on M4 and above
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 is left emptiest, because crowding it slows detailed routing most
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# global route
# the router stops on any overflow that its iterations leave
set report $build_dir/reports/5_route.rpt
close [open $report w]
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_corners $report "global route"

# repair with global-route parasitics, at both corners; the moved cells' nets are
# routed again incrementally, so the guides stay complete
set_dont_use $dont_use_cells
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $report "global route, repaired"

# antenna repair on the global routes; the checker runs again after detailed route
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
tee -append -file $report {report_checks -path_delay max -scenes slow -format slack_only}
tee -append -file $report {report_checks -path_delay min -scenes fast -format slack_only}
write_guides $build_dir/5_1_global_route.guide
write_stage 5_1_global_route

# detailed route
detailed_route \
  -output_drc $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas that the detailed wires still break get diodes and another detailed route
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/reports/5_route_antenna.rpt]} {incr round} {
  repair_antennas
  detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
}
set antenna_misses [check_antennas -report_file $build_dir/reports/5_route_antenna.rpt]
puts "antenna check after detailed route: $antenna_misses nets"

# extraction drops the router's patches, so the database is written first
write_stage 5_route

# wire length and markers
set markers 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
  set handle [open $build_dir/reports/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set handle [open $report a]
puts $handle "detailed route: $markers markers"
close $handle
puts "detailed route: $markers markers"
tee -append -file $report {report_wire_length -detailed_route -summary}
tee -append -file $report {report_design_area}

# timing, estimated and extracted
estimate_parasitics -global_routing
report_corners $report "estimated"
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_corners $report "extracted"
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 20 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
