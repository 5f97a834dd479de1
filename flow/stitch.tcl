# scan chains by location, sourced by flow/place.tcl after global placement
# chains 0 to 14 share the clk flops in 15 strips from west to east, chain 15 takes
# the reg_clk flops; each chain runs north through the west half of its strip and
# back south through the east half, so both ends lie near the scan pins on the south edge
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

# the clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set step 0} {$step < 20} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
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
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } else {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a synchronizer's second stage carries the name of its register or, as slang reads it,
# of the module's output
proc second_stage {prefix suffix} {
  foreach name {stage2 q} {
    set inst [[ord::get_db_block] findInst $prefix.$name$suffix]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# units: one flop, or a synchronizer's two stages, which stay adjacent so that the
# first stage drives nothing beyond its second stage
set units {core {} register {}}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.(stage2|q)(\$.*)?$} $name]} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*_sync)\.stage1(\$.*)?$} $name -> prefix suffix]} {
    set second [second_stage $prefix $suffix]
    if {$second eq "NULL"} {
      error "stitch: synchronizer stage $name has no second stage"
    }
    lappend members $second
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk {set domain core}
    reg_clk {set domain register}
    default {error "stitch: $name is clocked from '$port', not clk or reg_clk"}
  }
  foreach member [lrange $members 1 end] {
    if {[clock_port [$member findITerm CLK]] ne $port} {
      error "stitch: stages of $name on different clocks"
    }
  }
  lassign [centre $inst] x y
  dict lappend units $domain [list $x $y $members]
}

# order within a strip: north in 2 um bands through the west half, south through the east half
set band [expr {2 * $dbu}]
proc serpentine {units direction} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $::band}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc strip_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  concat [serpentine [lrange $units 0 [expr {$half - 1}]] north] [serpentine [lrange $units $half end] south]
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set chains {}
set core_units [lsort -integer -index 0 [dict get $units core]]
set core_flops [llength [unit_flops $core_units]]
set strip {}
set count 0
foreach unit $core_units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  set chain [llength $chains]
  if {$chain < $core_chains - 1 && $count >= round(double($core_flops) * ($chain + 1) / $core_chains)} {
    lappend chains [unit_flops [strip_order $strip]]
    set strip {}
  }
}
lappend chains [unit_flops [strip_order $strip]]
lappend chains [unit_flops [strip_order [dict get $units register]]]

# every flop in exactly one chain
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != $flop_count} {
  error "stitch: $stitched flops in chains, $flop_count scan flops in the design"
}

# connect: scan_in through a buffer to the first SI, each QN to the next SI,
# and the last QN to the buffer that drives scan_out in place of its tie cell
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build_dir/reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set input_net [$input_port getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [lindex [[lindex [$input_port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
  [$block findGroup register_block] addInst $buffer
  set previous $buffered
  set length 0
  set here [centre $buffer]
  foreach flop $chain {
    set there [centre $flop]
    set length [expr {$length + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set here $there
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $previous
    }
  }

  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set output_buffer ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "stitch: scan_out\[$index\] has no port buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  set domain [expr {$index < $core_chains ? "clk" : "reg_clk"}]
  set length [format %.0f [expr {double($length) / $dbu}]]
  puts $report "chain $index $domain [llength $chain] scan_in\[$index\] scan_out\[$index\] $length"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
  puts "stitch: chain $index on $domain, [llength $chain] flops, $length um between them"
  incr index
}
close $report

# no scan input left open
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "stitch: $open_inputs scan inputs left open"
}
