set ::clock_tree_built 1
source flow/common.tcl
open_stage 5_2_eco

set block [ord::get_db_block]
set report $build_dir/reports/5_3_reroute.rpt
close [open $report w]

proc note {line} {
  puts $line
  set handle [open $::report a]
  puts $handle $line
  close $handle
}

# signal nets named in a router marker report
proc marker_nets {path} {
  if {![file exists $path]} {
    error "reroute: no marker report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type} $text]
  set nets [dict create]
  foreach {line names} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {net:\S+} $names] {
      set net [$::block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "reroute: marker report names [string range $source 4 end], which is not in the database"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  list $markers [dict values $nets]
}

# the ECO's incremental route can stall on a few markers around new cells, because the nets
# that keep their wires hem in the changed ones; the nets in every marker are taken up and
# routed again with fresh guides, up to three times
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

set marker_report $build_dir/reports/5_2_eco_drc.rpt
lassign [marker_nets $marker_report] markers nets
note "reroute: $markers markers after the ECO route, [llength $nets] signal nets in them"

# routed nets keep their wires under a lifted non-default rule, as in the ECO stage
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

for {set round 0} {$round < 3 && $markers > 0} {incr round} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set marker_report $build_dir/reports/5_3_reroute_drc_$round.rpt
  file delete $marker_report
  set route_start [clock seconds]
  detailed_route -output_drc $marker_report -verbose 1
  lassign [marker_nets $marker_report] markers nets
  note [format "reroute round %d: %d markers after %d minutes" $round $markers [expr {([clock seconds] - $route_start) / 60}]]
}

set antenna_nets [check_antennas -report_file $build_dir/reports/5_3_reroute_antenna.rpt]
foreach item $lifted {
  lassign $item net rule
  $net setNonDefaultRule $rule
}
note "reroute: $markers markers, $antenna_nets antenna nets"
if {$markers > 0 || $antenna_nets > 0} {
  error "reroute: the layout still has $markers router markers and $antenna_nets antenna nets"
}

write_stage 5_3_reroute
