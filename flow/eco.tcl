set ::clock_tree_built 1
source flow/common.tcl
open_stage 5_route
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

set report $build_dir/reports/5_2_eco.rpt
close [open $report w]

proc note {line} {
  puts $line
  set handle [open $::report a]
  puts $handle $line
  close $handle
}

proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s: setup wns %s tns %s, hold wns %s tns %s" $title $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 2] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
      [sta::format_time [sta::worst_slack_scene $scene min] 2] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
  }
}

proc clock_pin {name} {
  get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"
}

proc insertion_range {names corner} {
  set times [lmap name $names {clock_insertion [clock_pin $name] $corner}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# extracted parasitics of the routed layout
# nets that the repairs change are estimated from placement, every other net keeps its
# extracted values; a full estimate in this session would leave the estimator at odds
# with the extracted values once cells change (EST-0104)
# extraction in this session would drop the router's patches before the incremental route,
# so the route stage's own SPEF of the same database is read instead
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
est::set_parasitics_src placement
# the port budgets count from the mean clock arrival, so the constraints are read again on the extracted tree
read_sdc $sdc_file
report_corners "routed"

# state before the edits
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc connections {net} {
  set names [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set original_connections [dict create]
foreach net [$block getNets] {
  dict set original_connections [$net getName] [connections $net]
}

# port registers by leaf net
set port_groups [dict create]
foreach bterm [$block getBTerms] {
  if {[pin_edge $bterm] ni {west east}} {
    continue
  }
  foreach name [port_registers $bterm] {
    dict set port_groups [[[[$block findInst $name] findITerm CLK] getNet] getName] $name 1
  }
}
set port_names {}
dict for {net_name members} $port_groups {
  lappend port_names {*}[dict keys $members]
}
set port_names [lsort -unique $port_names]
foreach corner {slow fast} {
  lassign [insertion_range $port_names $corner] low high
  note [format "port registers before, %s: %d registers on %d leaf nets, %.1f to %.1f ps, clock mean %.1f ps" \
    $corner [llength $port_names] [dict size $port_groups] $low $high [mean_clock_arrival clk $corner]]
}

# port register delay buffers
# the tree was balanced on placement estimates, which read 20 to 40 ps above the extracted
# tree, so the port registers sit below the 300 ps floor of their window; each group on a
# leaf net gets one or two buffers of its own beside it, chosen by trial for the middle of
# the window at the slow corner; the ceiling keeps 5 ps inside sign-off's port skew limit of
# 50 ps from the clock mean
set port_floor 305.0
set port_ceiling [expr {min(345.0, [mean_clock_arrival clk slow] + 45.0)}]
set port_target [expr {($port_floor + $port_ceiling) / 2}]
note [format "port register window at the slow corner: %.1f to %.1f ps" $port_floor $port_ceiling]
set port_slew_limit 50.0
# one buffer of every size and threshold flavour, or two equal ones; a buffer adds 11 to 35 ps
# here, and on one leaf net of a tree only the SLVT buffers' smaller steps landed inside the window
set port_chains {}
foreach vt {L R SL} {
  foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24} {
    lappend port_chains [list BUF${size}_ASAP7_75t_$vt]
  }
}
foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
  lappend port_chains [list $master $master]
}

proc port_net {names} {
  [[$::block findInst [lindex $names 0]] findITerm CLK] getNet
}

proc insert_port_buffers {chains} {
  dict for {net_name members} $::port_groups {
    set names [dict keys $members]
    set sum_x 0
    set sum_y 0
    foreach name $names {
      lassign [[$::block findInst $name] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / double([llength $names] * $::dbu)}] [expr {$sum_y / double([llength $names] * $::dbu)}]]
    foreach master [dict get $chains $net_name] {
      insert_buffer -load_pins [lmap name $names {clock_pin $name}] -buffer_cell $master \
        -buffer_name clkbuf_port_eco -net_name clknet_port_eco -location $location
      [port_net $names] setSigType CLOCK
    }
  }
}

# the estimator follows insert_buffer but not a bare change of master, so each trial
# inserts the buffers afresh and takes them out again
proc remove_port_buffers {} {
  dict for {net_name members} $::port_groups {
    set names [dict keys $members]
    while {[[port_net $names] getName] ne $net_name} {
      set net [port_net $names]
      set buffer [[driver $net] getInst]
      set input [[$buffer findITerm A] getNet]
      foreach name $names {
        [[$::block findInst $name] findITerm CLK] connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
}

proc port_trial {chain names} {
  lassign [insertion_range $names slow] low high
  set slew [tcl::mathfunc::max {*}[lmap name $names {get_property [clock_pin $name] slew_max}]]
  list $chain $low $high $slew
}

set trials [dict create]
dict for {net_name members} $port_groups {
  dict lappend trials $net_name [port_trial {} [dict keys $members]]
}
foreach chain $port_chains {
  insert_port_buffers [dict map {net_name members} $port_groups {set chain}]
  dict for {net_name members} $port_groups {
    dict lappend trials $net_name [port_trial $chain [dict keys $members]]
  }
  remove_port_buffers
}
set port_choice [dict create]
dict for {net_name results} $trials {
  set best ""
  foreach trial $results {
    lassign $trial chain low high slew
    set error [expr {abs(($low + $high) / 2 - $port_target)}]
    if {$low >= $port_floor && $high <= $port_ceiling && $slew <= $port_slew_limit && ($best eq "" || $error < [lindex $best 1])} {
      set best [list $chain $error]
    }
  }
  if {$best eq ""} {
    error "eco: no buffer chain brings the port registers on $net_name into the window: $results"
  }
  dict set port_choice $net_name [lindex $best 0]
}

# routing layers as at global route; the router follows every edit from here on
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

insert_port_buffers $port_choice
dict for {net_name members} $port_groups {
  set names [dict keys $members]
  lassign [insertion_range $names slow] low high
  note [format "port buffers {%s} on %s: %d registers, %.1f to %.1f ps" \
    [dict get $port_choice $net_name] $net_name [llength $names] $low $high]
}
foreach corner {slow fast} {
  lassign [insertion_range $port_names $corner] low high
  note [format "port registers estimated, %s: %.1f to %.1f ps" $corner $low $high]
}

# clock pins over the slew limit
# sign-off reads clock-pin slew at the typical corner, against 60 ps; the slow corner reads
# 1.25 to 1.4 times the typical slew here, so 65 ps at the slow corner keeps about 10 ps in hand
set clock_slew_limit 65.0
set clock_extent [expr {45 * $dbu}]

proc split_by_extent {members} {
  set xs [lsort -integer [lmap member $members {lindex $member 0}]]
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $members] == 1 || $width + $height <= $::clock_extent} {
    return [list $members]
  }
  set members [lsort -integer -index [expr {$width > $height ? 0 : 1}] $members]
  set half [expr {[llength $members] / 2}]
  concat [split_by_extent [lrange $members 0 [expr {$half - 1}]]] [split_by_extent [lrange $members $half end]]
}

proc worst_clock_slew {} {
  set worst 0.0
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::clock_slew_limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  list $worst $nets
}

# the registers of such a net are grouped by place, and every group but the one nearest
# the driver gets a buffer of its own
# a copy of the clock gate would keep their insertion, but the estimator does not follow a
# net that is edited outside the resizer, and the repairs below need these nets timed
lassign [worst_clock_slew] worst slow_nets
note [format "clock-pin slew before, slow corner: worst %.1f ps, %d nets above %.0f ps" $worst [llength $slow_nets] $clock_slew_limit]
foreach net $slow_nets {
  set output [driver $net]
  lassign [[$output getInst] getLocation] driver_x driver_y
  set members {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend members [list {*}[[$iterm getInst] getLocation] [get_pins [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]]
    }
  }
  set groups {}
  foreach group [split_by_extent $members] {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [lmap member $group {lindex $member 2}]]
  }
  set groups [lsort -integer -index 0 $groups]
  foreach group [lrange $groups 1 end] {
    lassign $group distance x y pins
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkbuf_slew_eco -net_name clknet_slew_eco \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
  note "clock net [$net getName]: [llength $groups] groups, [expr {[llength $groups] - 1}] buffers"
}
lassign [worst_clock_slew] worst slow_nets
note [format "clock-pin slew after, slow corner: worst %.1f ps, %d nets above %.0f ps" $worst [llength $slow_nets] $clock_slew_limit]

# slew and capacitance on the data and scan enable nets
# the margin leaves room for the gap between these estimates and the extracted wires
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
repair_design -slew_margin 15 -cap_margin 15
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}

# setup and hold on the extracted timing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
for {set round 0} {$round < 4} {incr round} {
  repair_timing -hold -hold_margin 10 -verbose
  set hold_slack [sta::worst_slack_cmd min]
  note [format "hold repair round %d: worst hold slack %.1f ps" $round [expr {$hold_slack * 1e12}]]
  if {$hold_slack >= 0} {
    break
  }
}

# endpoints that hold repair leaves get a delay cell each
set leftovers {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  lappend leftovers [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
foreach leftover $leftovers {
  lassign $leftover pin slack
  insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_delay_eco -net_name hold_net_eco
  note [format "delay cell before %s, hold slack %.1f ps" [get_full_name $pin] $slack]
}
report_corners "repaired, estimated where changed"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies 1

# wires of every net whose pins changed or moved are taken up
set added 0
set resized 0
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    incr added
  } elseif {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $original $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $original_connections [$net getName]] || [dict get $original_connections [$net getName]] ne [connections $net])} {
    dict set reroute [$net getName] $net
  }
}
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "eco: $added cells added, $resized resized, [dict size $reroute] nets routed again"

# global route of the changed nets; the other nets keep their guides
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_2_eco_congestion.rpt

# detailed route of the nets that were taken up, with the others in place
# the router walks the whole die in its first iteration, and its search and repair rip up
# and route again whatever neighbours a changed net needs moved
# the router can stop on a pin that has lost its access points (DRT-1231), also on nets
# that were not edited; their wires are taken up too and the route is started again
proc route_details {} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set route_start [clock seconds]
    set failed [catch {
      tee -variable route_log [list detailed_route \
        -output_drc $::build_dir/reports/5_2_eco_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1]
    } message]
    note [format "detailed route, attempt %d: %s after %d minutes" $attempt \
      [expr {$failed ? "stopped" : "done"}] [expr {([clock seconds] - $route_start) / 60}]]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [regexp -all -line -inline {^.*DRT-1231.*$} $route_log] {
      foreach word [split $line " ()"] {
        set inst [$::block findInst [file dirname $word]]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
              lappend nets $net
            }
          }
        }
      }
    }
    if {[llength $nets] == 0} {
      error $message
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note "detailed route stopped on pin access, [llength $nets] more nets taken up"
  }
  error "eco: detailed route still stops on pin access"
}

# clock nets keep their routed wires under their non-default rule; read back, their pin access
# shapes break its double spacing in the router's eyes, so the rule is lifted from every net that
# is not routed again and put back after the route
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
note "eco: non-default rule lifted from [llength $lifted] routed nets for the detailed route"
route_details

# rerouted nets can break antenna rules again
set antenna_report $build_dir/reports/5_2_eco_antenna.rpt
for {set round 0} {$round < 3 && [check_antennas -report_file $antenna_report]} {incr round} {
  repair_antennas
  route_details
}
set antenna_nets [check_antennas -report_file $antenna_report]
foreach item $lifted {
  lassign $item net rule
  $net setNonDefaultRule $rule
}

# extraction drops the router's patches, so the database is written first
write_stage 5_2_eco

set markers 0
if {[file exists $build_dir/reports/5_2_eco_drc.rpt]} {
  set handle [open $build_dir/reports/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
note "detailed route: $markers markers, $antenna_nets antenna nets"

# extracted timing of the patched layout
define_process_corner -ext_model_index 0 rcx
extract 5_2_eco
read_sdc $sdc_file
report_corners "extracted"
foreach corner {slow fast} {
  lassign [insertion_range $port_names $corner] low high
  set mean [mean_clock_arrival clk $corner]
  note [format "port registers after, %s: %.1f to %.1f ps, clock mean %.1f ps, port skew %.1f ps" \
    $corner $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}
set sinks [all_registers -clock_pins -clock clk]
foreach master $macro_masters {
  lappend sinks {*}[get_pins -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_register_clock == 1"]
}
set latest 0.0
set over 0
foreach pin $sinks {
  set insertion [clock_insertion $pin slow]
  if {$insertion ne ""} {
    set latest [expr {max($latest, $insertion)}]
    if {$insertion > 350.0} {
      incr over
    }
  }
}
note [format "clock insertion, slow: %d sinks, latest %.1f ps, %d above 350 ps" [llength $sinks] $latest $over]
lassign [worst_clock_slew] worst slow_nets
note [format "clock-pin slew, slow corner: worst %.1f ps" $worst]
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 20 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
note "eco: [expr {([clock seconds] - $start_time) / 60}] minutes"
