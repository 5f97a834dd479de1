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

# the block's views, with the longest paths for max and the shortest for min, and the kit
# cell that drives its inputs
set process [dict get {slow SS fast FF typical TT} $corner]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
read_liberty -max $view_dir/fec_slice_$corner.lib
read_liberty -min $view_dir/fec_slice_${corner}_min.lib
set_cmd_units -time ps -capacitance fF

set failures {}

# supply pins at the corner's voltage, as in the kit's own views
set kit_voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+);} \
  [exec gzip -dc $lib_dir/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz]] 1]
foreach library [list fec_slice_$corner fec_slice_${corner}_min] {
  set handle [open $view_dir/$library.lib]
  set view_text [read $handle]
  close $handle
  foreach {net kind voltage} [list VDD primary_power $kit_voltage VSS primary_ground 0] {
    set pattern [format {pg_pin\("%s"\) \{\s*voltage_name : %s;\s*pg_type : %s;\s*\}} $net $net $kind]
    set found_map [regexp [format {voltage_map \(%s, ([0-9.]+)\);} $net] $view_text -> map_voltage]
    if {![regexp $pattern $view_text] || !$found_map || $map_voltage != $voltage} {
      lappend failures "supply: $net of $library is not a $kind pg_pin at $voltage V"
      puts "FAIL supply $net of $library is not a $kind pg_pin at $voltage V"
    } else {
      puts "ok   supply $net of $library: $kind pg_pin, voltage_map $map_voltage V"
    }
  }
}

# top with the block's own ports, the block inside as one cell
set directions [dict create]
set bits [dict create]
foreach pin [get_lib_pins fec_slice_$corner/fec_slice/*] {
  set name [get_name $pin]
  if {[$pin is_bus]} {
    continue
  }
  if {$name in {VDD VSS}} {
    lappend failures "supply: $name is a signal pin"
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

# the block's clocks at its pins, and outside clocks that stand for the equalizer and the
# deframer, delayed as the register that the port budgets count from
# the netlist takes that register's late arrival for every setup check and its early arrival
# for every hold check, also where it captures at an output. A capture clock takes its early
# latency for setup, so the outside clock of the outputs carries the two the other way round.
source constraints/func/clocks.sdc
set_propagated_clock [get_clocks {clk reg_clk}]
foreach clock {clk reg_clk} {
  lassign [dict get $reference_arrival $clock] early late
  foreach {suffix launch capture} [list outside $early $late capture $late $early] {
    create_clock -name ${clock}_$suffix -period [get_property [get_clocks $clock] period]
    set_clock_latency -source -early $launch [get_clocks ${clock}_$suffix]
    set_clock_latency -source -late $capture [get_clocks ${clock}_$suffix]
  }
}

# the block's delay arcs take the derates of its own cells and nets, and its check arcs
# already hold them
set handle [open constraints/common/derates.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate( -(early|late) [0-9.]+ -(cell_delay|net_delay))$} $line -> arguments]} {
    set_timing_derate {*}$arguments
  }
}
close $handle

# outside clocks take the block's uncertainty
set handle [open constraints/func/clocks.sdc]
set clock_constraints [read $handle]
close $handle
foreach {line side value clocks} [regexp -all -inline {set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks \{?([^\]\}]+)\}?\]} $clock_constraints] {
  set_clock_uncertainty -$side $value [get_clocks [concat [lmap clock $clocks {string cat $clock _outside}] \
    [lmap clock $clocks {string cat $clock _capture}]]]
}

# port budgets of the functional mode, read from the same files as the block's own SDC
# the files count their delays from at_mean_arrival, which names the outside clock of the
# inputs in a first pass, which keeps only the input delays, and that of the outputs in a
# second one
rename set_input_delay budget_input_delay
rename set_output_delay budget_output_delay
proc ignore_delay {args} {}
sta::redirect_string_begin
set_case_analysis 0 [get_ports scan_en]
source constraints/common/environment.sdc
foreach {suffix kept} {outside input capture output} {
  proc at_mean_arrival {clock} "list -clock \${clock}_$suffix"
  interp alias {} set_input_delay {} [expr {$kept eq "input" ? "budget_input_delay" : "ignore_delay"}]
  interp alias {} set_output_delay {} [expr {$kept eq "output" ? "budget_output_delay" : "ignore_delay"}]
  source constraints/func/symbol_input.sdc
  source constraints/func/payload.sdc
  source constraints/common/register_port.sdc
  source constraints/func/scan.sdc
}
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

# each interface against the netlist with its parasitics, setup and hold at every corner
# a view may be pessimistic, but not optimistic by more than the bar; the port budgets bind
# setup at the slow corner and hold at the fast one
set bar 2.0
set bound [dict get {slow max fast min typical none} $corner]
puts [format "%-4s %-20s %9s %9s %9s %9s %9s %9s" "" interface setup netlist over hold netlist over]
foreach {group patterns} $port_groups {
  set row {}
  set verdict ok
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set slack [group_slack $patterns $side]
    set reference [lindex [dict get $netlist_slack $group] [expr {$side eq "max" ? 0 : 1}]]
    if {$slack eq "" || $reference eq ""} {
      set verdict FAIL
      lappend failures "$group $check not timed in [expr {$slack eq "" ? "the view" : "the netlist"}]"
      lappend row $slack $reference ""
      continue
    }
    set over [expr {$slack - $reference}]
    if {$over > $bar} {
      set verdict FAIL
      lappend failures [format "%s %s %.1f ps optimistic" $group $check $over]
    }
    if {$bound eq $side && $slack < 0} {
      set verdict FAIL
      lappend failures "$group $check $slack ps"
    }
    lappend row $slack $reference [format %+.1f $over]
  }
  puts [format "%-4s %-20s %9s %9s %9s %9s %9s %9s" $verdict $group {*}$row]
}

report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
if {[llength $failures] > 0} {
  error "read_liberty: $corner: [join $failures {; }]"
}
puts "read_liberty: $corner pass"
