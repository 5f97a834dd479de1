# scan chains again by clock tree leaf, sourced by flow/cts.tcl once the tree stands
# a scan path from one leaf to another carries their skew and needs hold buffers, while
# one within a leaf needs next to none, so the flops of a leaf are stitched in one stretch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set iterm [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units: one flop, or a synchronizer's two stages, kept in that order
# a unit is {x y leaf flops}, with the leaf taken from its first flop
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
    # the second stage carries its register's name or, as slang reads it, the module's output
    set second [$block findInst $prefix.stage2$suffix]
    if {$second eq "NULL"} {
      set second [$block findInst $prefix.q$suffix]
    }
    if {$second eq "NULL"} {
      error "restitch: synchronizer stage $name has no second stage"
    }
    lappend members $second
  }
  set port [clock_domain $inst]
  switch $port {
    clk {set domain core}
    reg_clk {set domain register}
    default {error "restitch: $name is clocked from '$port', not clk or reg_clk"}
  }
  foreach member [lrange $members 1 end] {
    if {[clock_domain $member] ne $port} {
      error "restitch: stages of $name on different clocks"
    }
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend units $domain [list {*}[middle $inst] $leaf $members]
}

proc unit_size {unit} {
  llength [lindex $unit 3]
}

# strips from west to east with the flop counts of flow/stitch.tcl, cut from the leaves in
# order of their centres; a synchronizer that would straddle a cut moves to the next strip
proc leaf_sequence {units} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 2] $unit
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 $members]]
  }
  set sequence {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sequence {*}[lindex $item 1]
  }
  return $sequence
}

proc cut_strips {units count} {
  set total 0
  foreach unit $units {
    incr total [unit_size $unit]
  }
  set strips {}
  set strip {}
  set filled 0
  set waiting {}
  foreach unit $units {
    set index [llength $strips]
    set target [expr {$index < $count - 1 ? round(double($total) * ($index + 1) / $count) : $total}]
    if {$filled + [unit_size $unit] > $target} {
      lappend waiting $unit
      continue
    }
    lappend strip $unit
    incr filled [unit_size $unit]
    if {$filled == $target && $index < $count - 1} {
      lappend strips $strip
      set strip $waiting
      set waiting {}
      foreach held $strip {
        incr filled [unit_size $held]
      }
    }
  }
  lappend strips [concat $strip $waiting]
  return $strips
}

# order within a strip: leaves by centre, north through the west half and south through the
# east half; inside a leaf, nearest unit next from where the previous leaf ended, then shortened
proc leaf_centres {units} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 2] $unit
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }
  return $centres
}

proc nearest_path {units x y} {
  set path {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $unit
    lassign $unit x y
  }
  return $path
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# reversals of any stretch behind the first unit while they shorten the path
proc shorten {path} {
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before [distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
        set after [distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
        if {$j < $count - 1} {
          set before [expr {$before + [distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
          set after [expr {$after + [distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
        }
        if {$after < $before} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

proc strip_path {units start_x start_y} {
  set centres [lsort -integer -index 0 [leaf_centres $units]]
  set half [expr {[llength $centres] / 2}]
  set west [lsort -integer -index 1 [lrange $centres 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $centres $half end]]
  set path {}
  set x $start_x
  set y $start_y
  foreach centre [concat $west $east] {
    set stretch [shorten [nearest_path [lindex $centre 2] $x $y]]
    lappend path {*}$stretch
    lassign [lindex $stretch end] x y
  }
  set flops {}
  foreach unit $path {
    lappend flops {*}[lindex $unit 3]
  }
  return $flops
}

set chains {}
set strips [cut_strips [leaf_sequence [dict get $units core]] $core_chains]
lappend strips [dict get $units register]
set index 0
foreach strip $strips {
  set input_buffer [$block findInst scan_in_buffer_$index]
  if {$input_buffer eq "NULL"} {
    error "restitch: scan_in_buffer_$index is missing"
  }
  lappend chains [strip_path $strip {*}[middle $input_buffer]]
  incr index
}

set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != $flop_count} {
  error "restitch: $stitched flops in chains, $flop_count scan flops in the design"
}

# old scan connections off
# a buffer that served only scan inputs is left without loads and goes with its net
set old_nets [dict create]
foreach chain $chains {
  foreach flop $chain {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      dict set old_nets [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
}

# scan_in buffer to the first SI, each QN to the next SI, the last QN to the scan_out buffer
set report [open $build_dir/reports/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set input_buffer [$block findInst scan_in_buffer_$index]
  set previous [[$input_buffer findITerm Y] getNet]
  set length 0
  set here [middle $input_buffer]
  foreach flop $chain {
    set there [middle $flop]
    set length [expr {$length + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set here $there
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $previous
    }
  }

  set output_buffer ""
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "restitch: scan_out\[$index\] has no port buffer"
  }
  set old_net [[$output_buffer findITerm A] getNet]
  if {$old_net ne "NULL"} {
    dict set old_nets [$old_net getName] 1
  }
  [$output_buffer findITerm A] connect $previous

  set domain [expr {$index < $core_chains ? "clk" : "reg_clk"}]
  set length [format %.0f [expr {double($length) / $dbu}]]
  puts $report "chain $index $domain [llength $chain] scan_in\[$index\] scan_out\[$index\] $length"
  set leaves 0
  set last_leaf ""
  foreach flop $chain {
    puts $report "  [$flop getName]"
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $last_leaf} {
      incr leaves
      set last_leaf $leaf
    }
  }
  puts "restitch: chain $index on $domain, [llength $chain] flops on $leaves leaf stretches, $length um between them"
  incr index
}
close $report

set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$source ne "" && [string match BUF* [[$source getMaster] getName]] && ![string match scan_in_buffer_* [$source getName]]} {
    set input [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    incr removed
    if {$input ne "NULL"} {
      lappend pending [$input getName]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "restitch: $removed buffers on the old scan paths removed"

set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "restitch: $open_inputs scan inputs left open"
}
