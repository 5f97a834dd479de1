source flow/common.tcl
open_stage 3_1_scan

check_constraints
check_macros
set_dont_use $dont_use_cells

# port buffers, so every switching port sees a buffer
buffer_ports

# register block at the south edge, above its pins
# left free, the placer pulls the reg_clk registers 70 um west, toward the core's
# reset and threshold logic; the band holds them with the register port's
# registers and the south pins' buffers, and keeps other cells out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [south_band] south_left south_right
set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $south_left [$core yMin] $south_right [expr {[$core yMin] + 6 * $dbu}]
set group [odb::dbGroup_create $region register_block]
foreach bterm [$block getBTerms] {
  if {[pin_edge $bterm] ne "south" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach name [port_registers $bterm] {
    $group addInst [$block findInst $name]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      $group addInst [$iterm getInst]
    }
  }
}
foreach cell [all_registers -clock reg_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

# global placement
set_global_routing_layer_adjustment M2-M7 0.25
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# west and east port registers that the placer left deep in the core go back
# beside their edge, at their own height, for legalization to settle
set reach [expr {30 * $dbu}]
set depth [expr {15 * $dbu}]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set edge [pin_edge $bterm]
  foreach name [port_registers $bterm] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {$edge eq "west" && $x - [$die xMin] > $reach} {
      $inst setLocation [expr {[$core xMin] + $depth}] $y
      puts "place: $name pulled west beside [$bterm getName]"
    } elseif {$edge eq "east" && [$die xMax] - $x > $reach} {
      $inst setLocation [expr {[$core xMax] - $depth}] $y
      puts "place: $name pulled east beside [$bterm getName]"
    }
  }
}
source flow/stitch.tcl
global_connect
check_supplies 0
estimate_parasitics -placement
report_worst_slack -max
write_stage 3_2_global_place
if {[info exists ::env(FEC_PLACE_STOP)] && $::env(FEC_PLACE_STOP) eq "global"} {
  exit
}

# repair at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies 1
estimate_parasitics -placement

# reports; setup binds at the slow corner and hold at the fast one
set report $build_dir/reports/3_3_detail_place.rpt
tee -quiet -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_checks -path_delay max -scenes slow -format slack_only}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -append -file $report {report_checks -path_delay max -scenes slow -fields {slew cap fanout}}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage 3_3_detail_place
