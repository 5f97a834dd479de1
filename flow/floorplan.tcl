source flow/common.tcl
open_stage ""

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one tie cell per load
# synthesis leaves one tie cell of each kind for the whole block, whose nets then span the die
set tie_masters {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend tie_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $tie_masters] {
  set cell [lindex [get_lib_cells */$master] 0]
  set output [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout [get_name [get_property $cell library]]/$master/$output
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# synthesized area
set cell_count 0
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge drive vt]} {
    incr flop_count
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# core fixed at RTL freeze
# the plan derives it from the synthesized area at 50% with the long side west to east;
# a netlist that would start more than three points above that no longer fits the outline
set core_width 236.088
set core_height 118.260
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set utilization [expr {$placed_area / ($core_width * $core_height)}]

puts "floorplan: $cell_count standard cells of [format %.1f $cell_area] um2 after synthesis"
puts "floorplan: $flop_count flops, scan twins add [format %.1f $scan_growth] um2"
puts "floorplan: $macro_count macros of [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, starting utilization [format %.1f [expr {100.0 * $utilization}]]%"
if {$utilization > 0.53} {
  error "floorplan: [format %.1f $placed_area] um2 starts at [format %.1f [expr {100.0 * $utilization}]]% of the frozen core, over the 50% start by more than 3 points"
}

# outline
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# signals stay on M2 to M7, leaving M8 and M9 to the supplies
set_routing_layers -signal M2-M7 -clock M4-M7

write_stage 2_1_floorplan
