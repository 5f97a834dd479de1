set corner $::env(FEC_CORNER)
set view_dir $::env(FEC_VIEWS)
set work_dir $::env(FEC_WORK)
set netlist_results $work_dir
if {[info exists ::env(FEC_NETLIST_RESULTS)]} {
  set netlist_results $::env(FEC_NETLIST_RESULTS)
}
set lib_dir build/platform/asap7/lib/NLDM
file mkdir $work_dir
source scripts/port_budgets.tcl

# the block's view, and the kit cell that drives its inputs
set process [dict get {slow SS fast FF typical TT} $corner]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
read_liberty $view_dir/fec_slice_$corner.lib
set_cmd_units -time ps -capacitance fF

# top with the block's own ports, the block inside as one cell
# the timing model lists the supply pins as plain inputs, so they are left open
set supplies {VDD VSS}
set directions [dict create]
set bits [dict create]
foreach pin [get_lib_pins fec_slice_$corner/fec_slice/*] {
  set name [get_name $pin]
  if {[$pin is_bus] || $name in $supplies} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set top_file $work_dir/fec_slice_top_$corner.v
set handle [open $top_file w]
puts $handle "module fec_slice_top ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  fec_slice slice (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design fec_slice_top

# mean insertion and port slack of the routed netlist at the same corner
set results $netlist_results/netlist_$corner.tcl
if {![file exists $results]} {
  error "read_liberty: $results is missing, so the netlist session of the $corner corner must run first"
}
source $results
set failures {}

# the block's clocks at its pins, and outside clocks that stand for the equalizer and the
# deframer, delayed by the block's mean insertion because they are built to the same figure
source constraints/func/clocks.sdc
set_propagated_clock [get_clocks {clk reg_clk}]
foreach clock {clk reg_clk} {
  create_clock -name ${clock}_outside -period [get_property [get_clocks $clock] period]
  set_clock_latency [dict get $mean_arrival $clock] [get_clocks ${clock}_outside]
}

# outside clocks take the block's uncertainty
set handle [open constraints/func/clocks.sdc]
set clock_constraints [read $handle]
close $handle
foreach {line side value clocks} [regexp -all -inline {set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks \{?([^\]\}]+)\}?\]} $clock_constraints] {
  set_clock_uncertainty -$side $value [get_clocks [lmap clock $clocks {string cat $clock _outside}]]
}

# port budgets of the functional mode, read from the same files as the block's own SDC
# the files count their delays from at_mean_arrival, which here names the outside clock. The
# derates stay out, because the model was written under them.
proc at_mean_arrival {clock} {
  list -clock ${clock}_outside
}
sta::redirect_string_begin
set_case_analysis 0 [get_ports scan_en]
source constraints/common/environment.sdc
source constraints/func/symbol_input.sdc
source constraints/func/payload.sdc
source constraints/common/register_port.sdc
source constraints/func/scan.sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
foreach line [regexp -all -inline {Warning \d+: [^\n]* not found\.} $sdc_log] {
  lappend failures "sdc: $line"
}

# the same ports as the netlist, and the same ones without a timed path
set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
if {$ports ne $netlist_ports} {
  lappend failures "ports differ from the netlist"
}
set untimed [untimed_ports]
if {$untimed ne $netlist_untimed} {
  lappend failures "untimed ports differ from the netlist: $untimed"
}
puts "untimed ports: $untimed"

# setup binds at the slow corner and hold at the fast one, and the other figures are shown
set bound [dict get {slow max fast min typical none} $corner]
puts [format "%-4s %-20s %10s %10s %10s %10s" "" interface setup netlist hold netlist]
foreach {group patterns} $port_groups {
  set setup [group_slack $patterns max]
  set hold [group_slack $patterns min]
  lassign [dict get $netlist_slack $group] netlist_setup netlist_hold
  set verdict info
  if {$bound ne "none"} {
    set slack [expr {$bound eq "max" ? $setup : $hold}]
    set verdict ok
    if {$slack eq "" || $slack < 0} {
      set verdict FAIL
      lappend failures "$group [dict get {max setup min hold} $bound] [expr {$slack eq "" ? "not timed" : "$slack ps"}]"
    }
  }
  puts [format "%-4s %-20s %10s %10s %10s %10s" $verdict $group $setup $netlist_setup $hold $netlist_hold]
}

report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
if {[llength $failures] > 0} {
  error "read_liberty: $corner: [join $failures {; }]"
}
puts "read_liberty: $corner pass"
