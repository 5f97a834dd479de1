set ::clock_tree_built 1
source flow/common.tcl
open_stage 6_0_start
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
set prefix $::env(FEC_ECO_NAME)
set start_build $::env(FEC_ECO_START_BUILD)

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

proc connections {net} {
  set names [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the release's extracted parasitics; nets that the patch changes are estimated from placement
foreach corner $corners {
  read_spef -corner $corner $start_build/6_final_$corner.spef
}
est::set_parasitics_src placement
read_sdc $sdc_file
report_corners "release"

remove_fillers

# state before the patch
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set original_connections [dict create]
foreach net [$block getNets] {
  dict set original_connections [$net getName] [connections $net]
}

source $build_dir/cones.tcl
foreach name $eco_removed_registers {
  error "eco: register $name is not in the patched netlist, and the stage removes no register"
}

# routing layers as at global route; the router follows every edit from here on
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# nets of the patched netlist, new ones named after the patch
set new_nets [dict create]
set counter 0
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block [format "%s_net_%d" $::prefix [incr ::counter]]]
  }
  dict get $::new_nets $name
}

# new registers as scan flops; the clock follows once they are placed
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master pins
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master -> edge drive vt]} {
    error "eco: new register $name is a $master, which has no scan twin here"
  }
  set domain [dict get $pins CLK]
  if {$domain ni {clk reg_clk}} {
    error "eco: new register $name is clocked by $domain, and the stage puts new registers on ungated clocks only"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm QN] connect [new_net [dict get $pins QN]]
  lappend new_registers [list $inst $domain]
}

# nets that the copied gates read
foreach entry $eco_reads {
  lassign $entry net kind source pin
  switch $kind {
    net {
      set found [$block findNet $source]
      if {$found eq "NULL"} {
        error "eco: net $source of the release is not in the database"
      }
      dict set new_nets $net $found
    }
    new {
      set inst [$block findInst $source]
      if {[[$inst findITerm $pin] getNet] ne [new_net $net]} {
        error "eco: $source/$pin is not on the net that the cones name"
      }
    }
    default {
      error "eco: a changed cone reads a constant ($net), which the stage does not tie"
    }
  }
}

# the copied gates
set gate_index 0
set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master for $name"
  }
  set inst [odb::dbInst_create $block $master_object [format "%s_%d" $prefix [incr gate_index]]]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [new_net $net]
  }
  lappend new_gates $inst
}

# changed sinks onto the copied cones; the nets they leave are swept below if nothing reads them
set left_nets {}
foreach entry $eco_sinks {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: sink $name/$pin is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend left_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [new_net $net]
}
global_connect

# logic that the patch leaves without loads
set removed {}
set pending [lmap net $left_nets {$net getName}]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)} $master] || [$driver isDoNotTouch]} {
    continue
  }
  set outputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : ""}}] ""]
  if {$outputs ne [list $name]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set handle [open $build_dir/reports/5_2_eco_removed.rpt w]
foreach item $removed {
  puts $handle [join $item " "]
}
close $handle
note "eco: [llength $eco_gates] gates copied, [llength $new_registers] registers added, [llength $removed] cells left without loads removed"

# new cells start where the cells they connect to are, in rounds so that a gate between
# new gates follows them, and are then legalized with every other cell locked
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    dict set placed $inst [location $inst]
  }
}
set unplaced [concat $new_gates [lmap entry $new_registers {lindex $entry 0}]]
for {set round 0} {$round < 40 && [llength $unplaced] > 0} {incr round} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $placed $other_inst]} {
          lassign [dict get $placed $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst [list $x $y]
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to no placed cell, first [[lindex $unplaced 0] getName]"
}

# each new register takes the clock leaf of the nearest register of its clock that no clock gate
# drives
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}
set leaf_roots [dict create]
foreach entry $new_registers {
  lassign $entry inst domain
  lassign [location $inst] x y
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [location $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {![dict exists $leaf_roots $leaf]} {
      set root ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set root [clock_root $other]
        }
      }
      dict set leaf_roots $leaf $root
    }
    if {[dict get $leaf_roots $leaf] eq $domain} {
      set best [list $distance $other $leaf]
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $domain for [$inst getName]"
  }
  lassign $best distance mate leaf
  [$inst findITerm CLK] connect $leaf
  note [format "eco: new register %s on clock leaf %s of %s, %.1f um away" [$inst getName] [$leaf getName] \
    [$mate getName] [expr {$distance / double($dbu)}]]
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name] && [lindex [dict get $::original $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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
}
legalize_new

# scan: each new register joins the chain of its clock in front of the nearest chain flop,
# never between a synchronizer's two stages
set chain_report $build_dir/reports/scan_chains.rpt
set handle [open $start_build/reports/scan_chains.rpt]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chains {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> index clock count input output length]} {
    lappend chains [list $index $clock $input $output $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set last [lindex $chains end]
    lset chains end 5 [concat [lindex $last 5] [list $flop]]
  } else {
    error "eco: unread line in the chain report: $line"
  }
}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set domain [clock_root $inst]
  lassign [location $inst] x y
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] index clock input output length flops
    if {$clock ne $domain} {
      continue
    }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      if {$position > 0 && [string match *_sync.stage1* [lindex $flops [expr {$position - 1}]]]} {
        continue
      }
      lassign [location [$block findInst [lindex $flops $position]]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain on $domain for [$inst getName]"
  }
  lassign $best distance chain position
  set flops [lindex $chains $chain 5]
  set next [$block findInst [lindex $flops $position]]
  set scan_input [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_input
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lset chains $chain 5 [linsert $flops $position [$inst getName]]
  note [format "eco: %s joins chain %d in front of %s, %.1f um away" [$inst getName] [lindex $chains $chain 0] \
    [$next getName] [expr {$distance / double($dbu)}]]
}
set handle [open $chain_report w]
foreach chain $chains {
  lassign $chain index clock input output length flops
  puts $handle "chain $index $clock [llength $flops] $input $output $length"
  foreach flop $flops {
    puts $handle "  $flop"
  }
}
close $handle

report_corners "patched, estimated where changed"

# slew, capacitance, setup and hold of the patched logic
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
for {set round 0} {$round < 4} {incr round} {
  repair_timing -hold -hold_margin 10 -verbose
  set hold_slack [sta::worst_slack_cmd min]
  note [format "hold repair round %d: worst hold slack %.1f ps" $round [expr {$hold_slack * 1e12}]]
  if {$hold_slack >= 0} {
    break
  }
}
report_corners "repaired, estimated where changed"
legalize_new
check_supplies 1

# wires of every net whose pins changed or moved are taken up
set added 0
set resized 0
set moved 0
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    incr added
  } elseif {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $original $name] 1] eq [$inst getLocation]} {
    continue
  } else {
    incr moved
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
note "eco: $added cells added, $resized resized, $moved moved, [llength $removed] removed, [dict size $reroute] nets routed again"
if {$moved > 0} {
  error "eco: $moved cells of the release moved"
}

global_route -end_incremental \
  -congestion_report_file $build_dir/reports/5_2_eco_congestion.rpt

# FEC_ECO_STOP=global ends a trial here, before the detailed route
if {[info exists ::env(FEC_ECO_STOP)] && $::env(FEC_ECO_STOP) eq "global"} {
  write_stage 5_1_eco_global
  note "eco: stopped after the global route, [expr {([clock seconds] - $start_time) / 60}] minutes"
  exit
}

# detailed route of the nets that were taken up, with the others in place; a stop on a pin
# without access point (DRT-1231) takes up that pin's nets too and starts again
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

# the tree's double-spacing rule is lifted from the routed nets that keep their wires, whose
# pin access shapes break it in the router's eyes once read back, and put back after the route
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
read_sdc $sdc_file
report_corners "extracted"
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 10 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 10 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}
note "eco: [expr {([clock seconds] - $start_time) / 60}] minutes"
