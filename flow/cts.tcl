source flow/common.tcl
open_stage 3_3_detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# SRAM clock pins off the clock net
# the tree builder gives macros a tree of their own, clocked well ahead of the
# flops, so each SRAM gets a leaf buffer of its own once the tree is built
set sram_clocks [dict create]
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend sram_clocks [[$iterm getInst] getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: SRAM clock pins of [dict size $sram_clocks] macros held back"

# clock gates at the leaf level
# a gate whose registers spread over the block is split into copies, one beside
# each group of at most group_size registers within group_span of wire (half perimeter),
# so that no tree hangs below a gate and no gate drives a long leaf wire
set group_size 12
set group_span [expr {24 * $dbu}]
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]

proc split_group {members} {
  set xs [lsort -integer [lmap member $members {lindex $member 0}]]
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $members] <= $::group_size && ($span <= $::group_span || [llength $members] == 1)} {
    return [list $members]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  set half [expr {[llength $members] / 2}]
  concat [split_group [lrange $members 0 [expr {$half - 1}]]] [split_group [lrange $members $half end]]
}

# shift-register stages of one gate on one copy, where FEC_SHIFT_UNITS is 1
# A register whose D comes from another register of the same gate, directly or through one
# inverter or buffer, joins that register's unit, and a unit is split only where it exceeds the
# group's size or span. A link between two copies carries the skew between their leaves, which
# hold repair pays for in buffers (about 1,000 on the extrinsic delay lines and check-node layers).
proc root_of {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

proc source_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach source [$net getITerms] {
    if {![$source isOutputSignal]} {
      continue
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [$inst getName]
    }
    if {[string match INV* $master] || [string match BUF* $master]} {
      set input [$inst findITerm A]
      foreach feeder [[$input getNet] getITerms] {
        if {[$feeder isOutputSignal] && [string match SDF* [[[$feeder getInst] getMaster] getName]]} {
          return [[$feeder getInst] getName]
        }
      }
    }
  }
  return ""
}

proc shift_units {members} {
  set index_of [dict create]
  set parents {}
  set index 0
  foreach member $members {
    dict set index_of [[[lindex $member 2] getInst] getName] $index
    lappend parents $index
    incr index
  }
  set index 0
  foreach member $members {
    set data [[[lindex $member 2] getInst] findITerm D]
    if {$data ne "NULL"} {
      set source [source_register $data]
      if {$source ne "" && [dict exists $index_of $source]} {
        set a [root_of $parents $index]
        set b [root_of $parents [dict get $index_of $source]]
        lset parents $a $b
      }
    }
    incr index
  }
  set units [dict create]
  set index 0
  foreach member $members {
    dict lappend units [root_of $parents $index] $member
    incr index
  }
  dict values $units
}

proc split_units {units} {
  set members [concat {*}$units]
  set xs [lsort -integer [lmap member $members {lindex $member 0}]]
  set ys [lsort -integer [lmap member $members {lindex $member 1}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $members] <= $::group_size && ($span <= $::group_span || [llength $members] == 1)} {
    return [list $members]
  }
  if {[llength $units] == 1} {
    return [split_group $members]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach unit $units {
    set sum 0
    foreach member $unit {
      incr sum [lindex $member $axis]
    }
    lappend keyed [list [expr {$sum / [llength $unit]}] $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $members] / 2}]
  set count 0
  set cut 0
  foreach entry [lrange $keyed 0 end-1] {
    incr count [llength [lindex $entry 1]]
    incr cut
    if {$count >= $half} {
      break
    }
  }
  set first [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $keyed $cut end] {lindex $entry 1}]
  concat [split_units $first] [split_units $second]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set keep_chains 0
if {[info exists ::env(FEC_SHIFT_UNITS)]} {
  set keep_chains $::env(FEC_SHIFT_UNITS)
}
set copies 0
set shift_links 0
set split_links 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend members [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {$keep_chains} {
    set groups [split_units [shift_units $members]]
  } else {
    set groups [split_group $members]
  }
  set group_of [dict create]
  set index 0
  foreach group $groups {
    foreach member $group {
      dict set group_of [[[lindex $member 2] getInst] getName] $index
    }
    incr index
  }
  foreach member $members {
    set inst [[lindex $member 2] getInst]
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    set source [source_register $data]
    if {$source ne "" && [dict exists $group_of $source]} {
      incr shift_links
      if {[dict get $group_of $source] != [dict get $group_of [$inst getName]]} {
        incr split_links
      }
    }
  }
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$index"]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        [lindex $member 2] connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock tree: [llength $gates] clock gates, $copies copies added"
puts "clock tree: $split_links of $shift_links register-to-register links within a gate cross its copies"

# scan_en buffered again
# the placement stage buffered scan_en before the gate copies existed, and the copies hang
# on the leaf nets of their original gates, far from their new places; the buffers below
# the port buffer are taken out, and repair_design rebuffers the whole net by location
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_buffers {}
set frontier {}
foreach iterm [$scan_port_net getITerms] {
  if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend frontier [[[$iterm getInst] findITerm Y] getNet]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend scan_buffers [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
# an empty list would strip every buffer of the design
if {[llength $scan_buffers] > 0} {
  remove_buffers {*}$scan_buffers
}
puts "clock tree: [llength $scan_buffers] scan_en buffers taken out"

# enables of the copies and scan_en, then legal again
# extraction reads such wide nets about 5% above the placement estimate, hence the margin
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# register tree in LVT, built on the root nets only, so the gates drive their registers directly
# no dummy loads: every cell in the tree drives a sink
# the builder's own rule on the root nets stays off, because repair_timing can stop on
# such nets (ODB-0445); the trunk gets a rule of its own once timing is repaired
clock_tree_synthesis \
  -clk_nets {clk reg_clk} \
  -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# tree nets below a net, through the tree's buffers, that clock gates or registers of the given kind
proc leaf_nets {net pattern} {
  set leaves {}
  set clocks_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet] $pattern]
        }
      }
    } elseif {[string match $pattern $master]} {
      set clocks_sinks 1
    }
  }
  if {$clocks_sinks} {
    lappend leaves $net
  }
  return $leaves
}

# root buffers beside the clock pin
# the tree builder puts its root at the centre of the sinks, which leaves the
# weak outside driver with the wire from the west edge; the first free site east
# of the column that the pin crosses is used instead
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {[[$block getCoreArea] xMin] + $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= $root_y && [$box yMax] >= $root_y && [$box xMin] <= $root_x} {
    set root_x [expr {[$box xMax] + 3 * $dbu}]
  }
}
foreach iterm [$clock_net getITerms] {
  [$iterm getInst] setLocation $root_x $root_y
  puts "clock tree: root [[$iterm getInst] getName] moved beside the clock pin"
}

# each SRAM gets a leaf buffer beside its pins, fed from the nearest net that feeds clock gates,
# so it stands at the level of the gates
# an SRAM clock pin loads as much as fifty flops, hence the stronger buffer
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {name pins} $sram_clocks {
  set macro [$block findInst $name]
  lassign [lindex $pins 0] iterm net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net ICG*] {
    lassign [[driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no clock gate below [$net getName] for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  foreach entry $pins {
    [lindex $entry 0] connect $sram_net
  }
  set macro_box [$macro getBBox]
  if {$x > [$macro_box xMin] + [$macro_box getDX] / 2} {
    set buffer_x [expr {[$macro_box xMax] + 3 * $dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - 4 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name on clkbuf_sram_$index, fed from [$best getName]"
  incr index
}
# registers on branch nets
# the tree builder hangs the odd register on a net that feeds its own buffers, at the end of
# a long branch wire, where the clock slew is highest; each such group gets a leaf buffer
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_sram_* [$inst getName]]} {
      incr tree_buffers
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$tree_buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_branch_$index]
  set branch_net [odb::dbNet_create $block clknet_branch_$index]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch_net
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    $iterm connect $branch_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clock tree: $index groups of registers moved off branch nets"

global_connect
detailed_placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# delay buffers in series from a net to the given loads, beside the clock pin
proc delay_chain {source loads count} {
  set master [$::db findMaster BUFx12_ASAP7_75t_L]
  for {set index 0} {$index < $count} {incr index} {
    set name clkbuf_delay_$::delay_buffers
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block clknet_delay_$::delay_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $::root_x $::root_y
    $buffer setPlacementStatus PLACED
    set source $net
    incr ::delay_buffers
  }
  foreach load $loads {
    $load connect $source
  }
  global_connect
  estimate_parasitics -placement
}

proc median_insertion {pins} {
  set values [lsort -real [lmap pin $pins {clock_insertion $pin slow}]]
  lindex $values [expr {[llength $values] / 2}]
}

# ungated registers level with the gated ones
# the tree builder balances the root nets to the gates' clock pins, so registers
# without a gate come early by the gate's own delay; delay buffers, about 30 ps
# each at the slow corner, go in front of their subtree
# one buffer for each full 30 ps of the gap, never one that overshoots it: the
# ungated registers launch the gates' enables, which are timed at the gate's clock pin
# one gate delay ahead of its registers, so each picosecond that the buffers add past the
# gap comes off those enables (a gap of 18.8 ps rounded up to one buffer cost the
# output-slot enables about 19 ps in the shift-chain run)
set gated {}
set ungated {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match ICG* [[[driver [[sta::sta_to_db_pin $pin] getNet]] getMaster] getName]]} {
    lappend gated $pin
  } else {
    lappend ungated $pin
  }
}
set gap [expr {[median_insertion $gated] - [median_insertion $ungated]}]
set delay_buffers 0
foreach iterm [$clock_net getITerms] {
  if {[llength [leaf_nets [[[$iterm getInst] findITerm Y] getNet] SDF*]] > 0} {
    delay_chain $clock_net [list $iterm] [expr {max(0, int(floor($gap / 30.0)))}]
  }
}
puts [format "clock tree: ungated registers %.1f ps ahead of gated ones, %d delay buffers" $gap $delay_buffers]

# port registers on their own leaf buffers
# the equalizer and the deframer count on 300 to 350 ps at the port registers,
# and the port budgets on arrivals within 50 ps of the mean (about 290 ps); those
# under 300 ps move, leaf net by leaf net, onto a buffer of their own, which adds
# 35 to 40 ps, and a register still early after that gets another buffer in series,
# up to three in all
set port_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
for {set pass 0} {$pass < 3} {incr pass} {
  set late_groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[pin_edge $bterm] ni {west east}} {
      continue
    }
    foreach name [port_registers $bterm] {
      set iterm [[$block findInst $name] findITerm CLK]
      set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
      if {[clock_insertion $pin slow] < 300.0} {
        dict set late_groups [[$iterm getNet] getName] $name $iterm
      }
    }
  }
  if {[dict size $late_groups] == 0} {
    break
  }
  dict for {net_name members} $late_groups {
    set buffer [odb::dbInst_create $block $port_master clkbuf_port_$index]
    set port_net [odb::dbNet_create $block clknet_port_$index]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $port_net
    set sum_x 0
    set sum_y 0
    dict for {name iterm} $members {
      $iterm connect $port_net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  estimate_parasitics -placement
  puts "clock tree: pass $pass, [dict size $late_groups] port register groups under 300 ps"
}
puts "clock tree: port registers on $index leaf buffers of their own"

# legal again with the tree's buffers
detailed_placement
check_placement -verbose
check_supplies 1

# chains in tree-leaf order, so that most shift paths stay under one leaf
source flow/restitch.tcl

# repair against the built tree
# the port budgets count from the mean clock arrival, so the constraints are read again
# once the tree stands; the hold margin covers the gap to extracted parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement
# one call inserts about one buffer an endpoint, and the scan paths between leaves
# need several, so the repair is called again while endpoints are left
for {set round 0} {$round < 4} {incr round} {
  repair_timing -hold -hold_margin 15 -verbose
  estimate_parasitics -placement
  set hold_slack [sta::worst_slack_cmd min]
  puts [format "clock tree: hold repair round %d, worst hold slack %.1f ps" $round [expr {$hold_slack * 1e12}]]
  if {$hold_slack >= 0} {
    break
  }
}
# hold buffers load nets that were sized before the tree, so slew and capacitance are repaired again
repair_design

# legal again with the repair buffers
detailed_placement
check_placement -verbose
check_supplies 1
estimate_parasitics -placement

# trunk nets at double spacing
# a trunk net drives only tree buffers and clock gates, never a register or an SRAM
# the rule keeps the default width, because the layers' width tables allow no double width
# (M4 takes 24 or 120 nm)
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock tree: $trunk_nets trunk nets on clock_trunk"

set report $build_dir/reports/4_cts.rpt
tee -quiet -file $report {report_clock_skew -setup -scenes slow}
foreach corner {slow fast} {
  tee -append -file $report [list report_clock_latency -scenes $corner]
}
set handle [open $report a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set line [format "%s: setup wns %s tns %s, hold wns %s tns %s" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 2] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
    [sta::format_time [sta::worst_slack_scene $scene min] 2] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
  puts $line
  puts $handle $line
}
close $handle
tee -append -file $report {report_checks -path_delay max -scenes slow -format slack_only}
tee -append -file $report {report_checks -path_delay min -scenes fast -format slack_only}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 20 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage 4_cts
