set ::clock_tree_built 1
if {![info exists ::env(FEC_SDC)]} {
  set ::env(FEC_SDC) constraints/shift.sdc
}
source flow/common.tcl
set stage 6_final
if {[info exists ::env(FEC_CHECK_DB)]} {
  set stage $::env(FEC_CHECK_DB)
}
open_stage $stage
if {[info exists ::env(FEC_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %corner% $corner] $::env(FEC_SPEF)]
  }
} else {
  estimate_parasitics -placement
}

# again with the extracted wires, so that the port delays count from the mean clock arrival
read_sdc $::env(FEC_SDC)

# setup at the slow corner and hold at the fast one, from scan_en to every scan enable and
# clock gate test enable, in shift mode
set report [open $build_dir/reports/scan_enable_timing.rpt w]
set failures 0
foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "scan_en: no $delay path at the $corner corner"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set line [format "scan_en %s at %s: slack %.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
    $slack [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts $line
  if {$slack < 0} {
    incr failures
  }
  report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner -format full_clock_expanded > $build_dir/reports/scan_enable_$delay.rpt
}
close $report
if {$failures > 0} {
  puts "scan enable timing: FAIL"
  exit 1
}
puts "scan enable timing: pass"
