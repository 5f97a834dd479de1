set ::clock_tree_built 1
source flow/common.tcl
set stage 4_cts
if {[info exists ::env(FEC_CHECK_DB)]} {
  set stage $::env(FEC_CHECK_DB)
}
open_stage $stage
if {[info exists ::env(FEC_SPEF)]} {
  # one read per corner: a file read without -corner reaches the first corner only, and the
  # fast corner was then timed without the extracted wires (4 to 5 ps early at the port
  # registers in the fourth full run); %corner% in the path stands for the corner's name
  foreach corner $corners {
    read_spef -corner $corner [string map [list %corner% $corner] $::env(FEC_SPEF)]
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set limit_ps 350.0

# port-register window per corner
# the fast window is the slow one scaled by this tree's fast-to-slow ratio at the port
# registers, 0.607 in the second full run (172.1 to 178.4 ps against 284.6 to 292.5 ps)
set port_window {slow {300.0 350.0} fast {182.0 213.0}}

# sinks of the core clock: flops, and the SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  dict set sinks [get_full_name $pin] $pin
}
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_register_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set sinks [dict values $sinks]

set port_registers {}
foreach port [get_ports {sym_* rst_n pay_ready}] {
  set found [registers_from [[sta::sta_to_db_port $port] getNet]]
  if {[llength $found] == 0} {
    error "insertion: no register behind [get_full_name $port]"
  }
  lappend port_registers {*}$found
}
foreach port [get_ports {pay_data* pay_valid pay_last pay_status*}] {
  set found [registers_to [[sta::sta_to_db_port $port] getNet]]
  if {[llength $found] == 0} {
    puts "insertion: [get_full_name $port] leaves no register, a constant"
  }
  lappend port_registers {*}$found
}
set port_registers [lsort -unique $port_registers]

# every sink at the slow corner, midway between early and late arrival
set report [open $build_dir/reports/clock_insertion.rpt w]
puts $report [format "%-60s %7s %7s %7s" sink early mean late]
set failures 0
set missing 0
set worst ""
set earliest ""
set latest_late 0.0
foreach pin $sinks {
  set name [get_full_name $pin]
  set early [clock_insertion $pin slow min]
  set mean [clock_insertion $pin slow]
  set late [clock_insertion $pin slow max]
  if {$mean eq ""} {
    incr missing
    puts $report "$name no propagated clock"
    continue
  }
  puts $report [format "%-60s %7.1f %7.1f %7.1f" $name $early $mean $late]
  if {$worst eq "" || $mean > [lindex $worst 1]} {
    set worst [list $name $mean]
  }
  if {$earliest eq "" || $mean < [lindex $earliest 1]} {
    set earliest [list $name $mean]
  }
  set latest_late [expr {max($latest_late, $late)}]
  if {$mean > $limit_ps} {
    incr failures
  }
}
close $report
puts [format "insertion: %d sinks of clk at the slow corner, %.1f to %.1f ps (latest %s, earliest %s), late arrival at most %.1f ps" \
  [llength $sinks] [lindex $earliest 1] [lindex $worst 1] [lindex $worst 0] [lindex $earliest 0] $latest_late]

# port registers at both corners
set outside_window 0
foreach corner {slow fast} {
  lassign [dict get $port_window $corner] floor ceiling
  set lowest ""
  set highest ""
  foreach name $port_registers {
    set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    set mean [clock_insertion $pin $corner]
    if {$lowest eq "" || $mean < [lindex $lowest 1]} {
      set lowest [list $name $mean]
    }
    if {$highest eq "" || $mean > [lindex $highest 1]} {
      set highest [list $name $mean]
    }
    if {$mean < $floor || $mean > $ceiling} {
      incr outside_window
      if {$outside_window <= 10} {
        puts [format "insertion: %s at %.1f ps, outside %.0f to %.0f ps at the %s corner" $name $mean $floor $ceiling $corner]
      }
    }
  }
  puts [format "insertion: %d port registers at the %s corner, %.1f to %.1f ps (earliest %s, latest %s), window %.0f to %.0f ps" \
    [llength $port_registers] $corner [lindex $lowest 1] [lindex $highest 1] [lindex $lowest 0] [lindex $highest 0] $floor $ceiling]
}

if {$missing > 0} {
  error "insertion: $missing sinks have no propagated clock"
}
if {$failures > 0} {
  error "insertion: $failures sinks above $limit_ps ps at the slow corner"
}
if {$outside_window > 0} {
  error "insertion: $outside_window port register clock pins outside their corner's window"
}
puts "insertion: pass"
