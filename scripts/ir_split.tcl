# static drop of one supply net with one kind of feed, for scripts/ir_split; FEC_IR_VARS names a
# file that sets net, feed (bumps or mesh), odb, volts, powers (instance and watts, one per line),
# sources (layer, x and y in um, one per line), ohms and out
source $::env(FEC_IR_VARS)

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set supply [$block findNet $net]
if {$supply eq "NULL"} {
  error "ir_split: no net $net in $odb"
}

# sheet and cut resistances of the kit
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} {
    $found setResistance $value
  }
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# each instance draws the workload's power; no Liberty is read, so nothing else is added
set stream [open $powers]
set watts [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $stream
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr count
  }
}
if {$count != [dict size $watts]} {
  error "ir_split: [expr {[dict size $watts] - $count}] instances of $powers are not in $odb"
}
puts "ir_split: $count instance powers"

# the block pins turn into plain straps, and the feed becomes the only pin
set straps [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply getBTerms] 0]
set feed_pin [odb::dbBPin_create $port]
set fed 0
if {$feed eq "mesh"} {
  # every M8 strap held at the supply: what is left is the grid below M8
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $feed_pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr fed
      }
    }
  }
} else {
  # a square as wide as the strap under each feed point
  set stream [open $sources]
  while {[gets $stream line] >= 0} {
    lassign $line layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set under {}
    foreach wire [$supply getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} {
        break
      }
    }
    if {$under eq ""} {
      error "ir_split: feed point $line lies on no $layer strap of $net"
    }
    set half [expr {min([$under getDX], [$under getDY]) / 2}]
    set left [expr {max([$under xMin], min($x - $half, [$under xMax] - 2 * $half))}]
    set low [expr {max([$under yMin], min($y - $half, [$under yMax] - 2 * $half))}]
    odb::dbBox_create $feed_pin [$tech findLayer $layer] $left $low [expr {$left + 2 * $half}] [expr {$low + 2 * $half}]
    incr fed
  }
  close $stream
}
$feed_pin setPlacementStatus FIRM
if {$fed == 0} {
  error "ir_split: no feed for $net ($feed)"
}
puts "ir_split: $net fed at $fed shapes ($feed)"

analyze_power_grid -net $net -voltage_file $out
