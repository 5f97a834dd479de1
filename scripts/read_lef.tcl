set view_dir $::env(FEC_VIEWS)
set pin_order doc/pin_order.csv
if {[info exists ::env(FEC_PIN_ORDER)]} {
  set pin_order $::env(FEC_PIN_ORDER)
}
read_lef build/platform/asap7/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/fec_slice.lef

set master [[ord::get_db] findMaster fec_slice]
if {$master eq "NULL"} {
  error "read_lef: $view_dir/fec_slice.lef holds no macro fec_slice"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
set failures {}

proc verdict {name pass figure} {
  puts [format "%-4s %-16s %s" [expr {$pass ? "ok" : "FAIL"}] $name $figure]
  if {!$pass} {
    lappend ::failures $name
  }
}

# pin sides and layers as the integration notes give them
set sides {
  {^(clk|rst_n|sym_)} west M6
  {^pay_} east M4
  {^(reg_|scan_)} south M5
}

# documented positions
set documented [dict create]
set handle [open $pin_order]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name direction edge layer order x y
  dict set documented $name [list $edge $layer $x $y]
}
close $handle

# signal pins
set wrong_side {}
set wrong_layer {}
set moved {}
set signal_count 0
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $shapes {
      dict lappend supplies $name [[$box getTechLayer] getName]
    }
    continue
  }
  incr signal_count
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } else {
    set edge inside
  }
  set expected_edge ""
  foreach {pattern side side_layer} $sides {
    if {[regexp $pattern $name]} {
      set expected_edge $side
      set expected_layer $side_layer
    }
  }
  if {$expected_edge eq "" || $edge ne $expected_edge} {
    lappend wrong_side "$name $edge"
  } elseif {$layer ne $expected_layer} {
    lappend wrong_layer "$name $layer"
  }
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {![dict exists $documented $name] || [dict get $documented $name] ne [list $edge $layer $x $y]} {
    lappend moved "$name $edge $layer ($x, $y)"
  }
}
puts "abstract [format "%.3f x %.3f um" [expr {$width / $dbu}] [expr {$height / $dbu}]]"
verdict pin_sides [expr {[llength $wrong_side] == 0}] [expr {[llength $wrong_side] ? "[llength $wrong_side] off their edge: [lrange $wrong_side 0 3]" : "$signal_count signal pins, symbol input and clock west, payload east, register port and scan south"}]
verdict pin_layers [expr {[llength $wrong_layer] == 0}] [expr {[llength $wrong_layer] ? "[llength $wrong_layer] on another layer: [lrange $wrong_layer 0 3]" : "west M6, east M4, south M5"}]
verdict pin_order [expr {[llength $moved] == 0 && $signal_count == [dict size $documented]}] [expr {[llength $moved] ? "[llength $moved] differ from $pin_order: [lrange $moved 0 3]" : "$signal_count pins where $pin_order puts them"}]

# routing obstructions up to M7 only
set high {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
    dict set high [$layer getName] 1
  }
}
verdict obstructions [expr {[dict size $high] == 0}] [expr {[dict size $high] ? "obstructions on [dict keys $high]" : "routing obstructions up to M7 only"}]

# supply pins on M8 and M9 only
set supply_ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
set supply_text {}
dict for {name layers} $supplies {
  set counts [dict create]
  foreach layer $layers {
    dict incr counts $layer
    if {$layer ni {M8 M9}} {
      set supply_ok 0
    }
  }
  lappend supply_text "$name [join [lmap {layer count} $counts {string cat $count " on " $layer}] {, }]"
}
verdict supply_pins $supply_ok [expr {$supply_text eq "" ? "no supply pins" : [join $supply_text {; }]}]

if {[llength $failures] > 0} {
  error "read_lef: [llength $failures] failed: $failures"
}
puts "read_lef: pass"
