source flow/common.tcl
set stage 3_3_detail_place
if {[info exists ::env(FEC_CHECK_DB)]} {
  set stage $::env(FEC_CHECK_DB)
}
read_db $build_dir/$stage.odb
puts "check_floorplan: $build_dir/$stage.odb"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set halo 2.0
# stacked macros stand 0.576 um apart
set stack_gap [expr {round(0.576 * [$block getDbUnitsPerMicron])}]
set failures {}

proc verdict {name pass figure} {
  puts [format "%-4s %-26s %s" [expr {$pass ? "ok" : "FAIL"}] $name $figure]
  if {!$pass} {
    lappend ::failures $name
  }
}

proc um {value} {
  expr {$value / $::dbu}
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

proc utilization {chip_block} {
  set area 0.0
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core_box [$chip_block getCoreArea]
  expr {100.0 * $area / ([$core_box dx] * double([$core_box dy]))}
}

# outline
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {$aspect >= 1.9 && $aspect <= 2.1}] [format "%.2f x %.2f um, %.2f:1, long side west to east" $die_width $die_height $aspect]

# utilization at the start of placement and now; an ECO's build starts from the release's final
# database and reads the release's scan-stage database here
set scan_file $build_dir/3_1_scan.odb
if {[info exists ::env(FEC_SCAN_DB)]} {
  set scan_file $::env(FEC_SCAN_DB)
}
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_file
set start [utilization [[$scan_db getChip] getBlock]]
verdict starting_utilization [expr {$start >= 48.5 && $start <= 51.5}] [format "%.1f%% of the core after scan insertion (target 50%%)" $start]
set now [utilization $block]
verdict utilization [expr {$now <= 70.0}] [format "%.1f%% of the core in $stage (at most 70%%)" $now]

# macros by bank, column and orientation
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set legal [expr {![catch {check_macros} message]}]
verdict macros_legal $legal [expr {$legal ? "inside the core, on the grid, apart, fixed" : $message}]

set ram_names {}
foreach inst [dict get $macros fakeram7_128x64] {
  lappend ram_names [$inst getName]
}
set bank_rows {}
set columns_ok [expr {[llength $ram_names] == 8}]
foreach name [lsort -dictionary $ram_names] {
  regexp {bank\D*?(\d+)} $name -> bank
  dict lappend bank_rows $bank [$block findInst $name]
}
foreach bank {0 1 2 3} {
  if {![dict exists $bank_rows $bank] || [llength [dict get $bank_rows $bank]] != 2} {
    set columns_ok 0
    continue
  }
  lassign [dict get $bank_rows $bank] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"
      || ![near [um [$west_box xMin]] $core_left 0.01]
      || ![near [um [$east_box xMax]] [expr {$core_left + 62.0}] 0.1]
      || [$west_box yMin] != [$east_box yMin]} {
    set columns_ok 0
  }
  if {$bank > 0} {
    lassign [dict get $bank_rows [expr {$bank - 1}]] below
    if {[$west_box yMin] - [[$below getBBox] yMax] != $stack_gap} {
      set columns_ok 0
    }
  }
}
verdict deinterleaver_columns $columns_ok "column A at the west edge facing east (MY), column B to x = 62 um facing west (R0), bank b in row b, 0.576 um apart"

set llr [lindex [dict get $macros fakeregfile_64x64] 0]
set llr_box [$llr getBBox]
set llr_ok [expr {[$llr getOrient] eq "MY" && [near [um [$llr_box xMin]] [expr {$core_left + $core_width / 2}] 2.0]}]
verdict llr_buffer $llr_ok [format "at x = %.1f um, %s, pins east" [expr {[um [$llr_box xMin]] - $core_left}] [$llr getOrient]]

set symbols [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $macros fakeram7_64x28]]
set stack_ok [expr {[llength $symbols] == 3}]
set previous ""
foreach inst $symbols {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$box xMax] > [$llr_box xMin] || [um [expr {[$llr_box xMin] - [$box xMax]}]] > 0.1} {
    set stack_ok 0
  }
  if {$previous ne "" && [$box yMin] - [[$previous getBBox] yMax] != $stack_gap} {
    set stack_ok 0
  }
  set previous $inst
}
verdict symbol_stack $stack_ok "three 64x28 stacked 0.576 um apart, pins west (R0), backs on the LLR buffer"

# keep-outs: rows and cells clear of every macro by the halo, and taps on every row
set keepouts {}
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  set margin [expr {round(($halo - 0.01) * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc in_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set rows_in 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keepout $box]} {
    incr rows_in
  }
  set ends 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x == [$box xMin] || $x + [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth] == [$box xMax]} {
        incr ends
      }
    }
  }
  if {$ends < 2} {
    incr untapped
  }
}
# cells count only once they are legal, since global placement ignores rows
set row_ys [dict create]
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set cells_in 0
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    incr off_rows
  } elseif {[in_keepout [$inst getBBox]]} {
    incr cells_in
  }
}
if {$off_rows > 0} {
  verdict macro_keepouts [expr {$rows_in == 0}] "$rows_in rows within $halo um of a macro; cells not judged, $off_rows not yet on rows"
} else {
  verdict macro_keepouts [expr {$rows_in == 0 && $cells_in == 0}] "$rows_in rows and $cells_in cells within $halo um of a macro"
}
verdict row_taps [expr {$untapped == 0}] "$untapped of [llength [$block getRows]] row segments without a tap at both ends"

# pin sides
set misplaced {}
set middle [expr {$die_height / 2}]
set south_start [expr {$die_width * 100.0 / 220.0 - 2.0}]
set south_end [expr {$die_width * 140.0 / 220.0 + 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  set where [pin_edge $bterm]
  if {[regexp {^(clk|rst_n|sym_)} $name]} {
    set pass [expr {$where eq "west" && $layer eq "M6" && abs($y - $middle) < 0.15 * $die_height}]
  } elseif {[regexp {^pay_} $name]} {
    set pass [expr {$where eq "east" && abs($y - $middle) < 0.15 * $die_height}]
  } elseif {[regexp {^(reg_|scan_)} $name]} {
    set pass [expr {$where eq "south" && $x >= $south_start && $x <= $south_end}]
  } else {
    set pass 0
  }
  if {!$pass} {
    lappend misplaced "$name $where $layer [format "(%.2f, %.2f)" $x $y]"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 3]" : "symbol input and clock west on M6, payload east, register port and scan south, supplies on M9"}]

# port registers beside their pins, the register port's above its pins
lassign [south_band] south_left south_right
set far {}
foreach bterm [$block getBTerms] {
  set where [pin_edge $bterm]
  foreach register [port_registers $bterm] {
    lassign [[$block findInst $register] getLocation] x y
    switch $where {
      west {set pass [expr {$x - [$die xMin] <= 30 * $dbu}]}
      east {set pass [expr {[$die xMax] - $x <= 30 * $dbu}]}
      south {set pass [expr {$y - [$die yMin] <= 30 * $dbu && $x >= $south_left - 10 * $dbu && $x <= $south_right + 10 * $dbu}]}
      default {set pass 0}
    }
    if {!$pass} {
      lappend far "$register ([format "%.0f, %.0f" [um $x] [um $y]]) for [$bterm getName]"
    }
  }
}
verdict port_registers [expr {[llength $far] == 0}] [expr {[llength $far] ? "[llength $far] away from their pins: [lrange $far 0 2]" : "every port register within 30 um of its edge, the register port's above its pins"}]

# routing layers
set layers_ok [expr {[$block getMaxRoutingLayer] <= 7 && [$block getMaxRoutingLayer] > 0 && [$block getMaxLayerForClock] <= 7}]
set upper_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend upper_signal [$net getName]
      }
    }
  }
}
set layers_ok [expr {$layers_ok && [llength $upper_signal] == 0}]
proc layer_name {level} {
  if {$level <= 0} {
    return unset
  }
  [[ord::get_db_tech] findRoutingLayer $level] getName
}
verdict routing_layers $layers_ok "signals up to [layer_name [$block getMaxRoutingLayer]], clock up to [layer_name [$block getMaxLayerForClock]], M8 and M9 for supplies only"

# scan: every flop a scan flop, every scan enable and clock gate on scan_en
set enable_net [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    if {$net eq $::enable_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain 0
set scan_flops 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master] || [string match ICG* $master]} {
    if {[string match SDF* $master]} {
      incr scan_flops
    }
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr loose
    }
  }
}
verdict scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops"
verdict scan_enable [expr {$loose == 0}] "$loose scan flops or clock gates with SE not on scan_en"

# scan chains: 16 from scan_in to scan_out through buffers, 0 to 14 on clk and 15 on reg_clk,
# each synchronizer's first stage followed by its own second stage
proc buffered_loads {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}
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
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set chained [dict create]
set chain_faults {}
set chain_lengths {}
for {set index 0} {$index < 16} {incr index} {
  set domain [expr {$index < 15 ? "clk" : "reg_clk"}]
  set output "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set previous ""
  set ended 0
  while {!$ended} {
    set sinks [expr {$net eq "NULL" ? {} : [buffered_loads $net]}]
    if {$sinks eq [list $output]} {
      set ended 1
      if {$previous ne "" && [string match *_sync.stage1* [$previous getName]]} {
        lappend chain_faults "chain $index ends on [$previous getName]"
      }
      break
    }
    if {[llength $sinks] != 1 || [string match scan_* [lindex $sinks 0]]} {
      lappend chain_faults "chain $index breaks after $length flops ([llength $sinks] loads)"
      break
    }
    set flop [lindex $sinks 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend chain_faults "chain $index reaches [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $index
    if {[clock_root $flop] ne $domain} {
      lappend chain_faults "chain $index holds [$flop getName] on [clock_root $flop]"
    }
    if {$previous ne "" && [regexp {^(.*_sync)\.stage1(.*)$} [$previous getName] -> prefix suffix] && [$flop getName] ni [list $prefix.stage2$suffix $prefix.q$suffix]} {
      lappend chain_faults "chain $index follows [$previous getName] with [$flop getName]"
    }
    incr length
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chain_lengths $length
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained != 0} {
  lappend chain_faults "$unchained scan flops in no chain"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [lrange $chain_faults 0 3]" : "16 chains of [tcl::mathfunc::min {*}[lrange $chain_lengths 0 14]] to [tcl::mathfunc::max {*}[lrange $chain_lengths 0 14]] flops on clk and [lindex $chain_lengths 15] on reg_clk, each from scan_in to scan_out"}]

if {[llength $failures] > 0} {
  error "check_floorplan: [llength $failures] failed: $failures"
}
puts "check_floorplan: pass"
