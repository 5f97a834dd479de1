set corner $::env(FEC_CORNER)
set view_dir $::env(FEC_VIEWS)
set work_dir $::env(FEC_WORK)
set sdc_file $view_dir/fec_slice_func_$corner.sdc
if {[info exists ::env(FEC_SDC)]} {
  set sdc_file $::env(FEC_SDC)
}
set signoff_report build/signoff-full/report.json
if {[info exists ::env(FEC_SIGNOFF_REPORT)]} {
  set signoff_report $::env(FEC_SIGNOFF_REPORT)
}
set platform_dir build/platform/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
set_thread_count 4
suppress_message STA 1212
file mkdir $work_dir
source scripts/port_budgets.tcl
set failures {}

# libraries of the one corner
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set_cmd_units -time ps -capacitance fF

# netlist and parasitics
# the parasitics come before the constraints, because the committed SDC picks its reference
# registers from the arrivals. The kit has one set of extraction rules, so the typical session
# reads the slow file, as the views do.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $view_dir/fec_slice.v
link_design fec_slice
read_spef $view_dir/fec_slice_[dict get {slow slow fast fast typical slow} $corner].spef

# constraints, then the input drive, which the view leaves to the integrating level
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
puts -nonewline $sdc_log
foreach line [regexp -all -inline {\[WARNING STA-\d+\] [^\n]* not found} $sdc_log] {
  lappend failures "sdc: $line"
}
source constraints/common/environment.sdc
set_operating_conditions -analysis_type on_chip_variation

# mean insertion of each clock, which the port budgets count from
source /opt/signoff/sdc.tcl
set mean_arrival [dict create]
foreach clock {clk reg_clk} {
  dict set mean_arrival $clock [format %.1f [mean_clock_arrival $clock]]
}
puts "mean insertion at $corner: clk [dict get $mean_arrival clk] ps, reg_clk [dict get $mean_arrival reg_clk] ps"

# early and late clock arrival at the register that each clock's port budgets count from,
# which the outside clocks of the timing view session carry
proc arrival_range {pin} {
  set times {}
  foreach side {min max} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock prop)*" [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
    }
    $paths finish
    lappend times $found
  }
  return $times
}

set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set reference_arrival [dict create]
foreach clock {clk reg_clk} {
  set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  if {![regexp -- $pattern $sdc_text -> reference]} {
    lappend failures "no reference register of $clock in $sdc_file"
    continue
  }
  lassign [arrival_range [get_pins $reference]] early late
  if {$early eq "" || $late eq ""} {
    lappend failures "no clock arrival at $reference"
    continue
  }
  dict set reference_arrival $clock [format "%.2f %.2f" $early $late]
  puts [format "reference of %s at %s: %s, early %.1f ps, late %.1f ps" $clock $corner $reference $early $late]
}

# worst setup and hold against the sign-off run of the same database
# the typical figures are only shown, because the view names one reference register per clock,
# picked at the slow corner, where sign-off picks one at each corner.
set handle [open $signoff_report]
set report [read $handle]
close $handle
set signoff_corner [dict get {slow SS fast FF typical TT} $corner]
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set kind ""
  foreach pin [list $start $end] {
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      set kind ", estimate (typical-only SRAM model)"
    }
  }
  set key ${check}_slack_func_${signoff_corner}_ns
  if {![regexp "\"$key\": (\[-0-9.e\]+)" $report -> reference]} {
    lappend failures "no $key in $signoff_report"
    continue
  }
  set reference [expr {$reference * 1000.0}]
  set difference [expr {$slack - $reference}]
  set verdict ok
  if {$corner eq "typical"} {
    set verdict info
  } elseif {abs($difference) > 1.0} {
    set verdict FAIL
    lappend failures [format "%s %+.2f ps from sign-off" $check $difference]
  }
  puts [format "%-4s %-5s %+8.2f ps, sign-off %+8.2f ps, difference %+6.2f ps%s, %s to %s" $verdict $check $slack $reference $difference $kind [get_full_name $start] [get_full_name $end]]
}

# results that the timing view session compares with
set handle [open $work_dir/netlist_$corner.tcl w]
puts $handle "set mean_arrival {$mean_arrival}"
puts $handle "set reference_arrival {$reference_arrival}"
set slacks {}
foreach {group patterns} $port_groups {
  lappend slacks $group [list [group_slack $patterns max] [group_slack $patterns min]]
}
puts $handle "set netlist_slack {$slacks}"
puts $handle "set netlist_ports {[lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]}"
puts $handle "set netlist_untimed {[untimed_ports]}"
close $handle

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
if {[llength $failures] > 0} {
  error "read_netlist: $corner: [join $failures {; }]"
}
puts "read_netlist: $corner pass"
