set build_dir build/fec_slice
if {[info exists ::env(FEC_BUILD)]} {
  set build_dir $::env(FEC_BUILD)
}
file mkdir $build_dir/reports

set platform_dir build/platform/asap7
if {[info exists ::env(FEC_PLATFORM)]} {
  set platform_dir $::env(FEC_PLATFORM)
}
if {![file isdirectory $platform_dir]} {
  error "platform copy $platform_dir is missing"
}
set lib_dir $platform_dir/lib/NLDM

set netlist_file $build_dir/1_synth.v
if {[info exists ::env(FEC_NETLIST)]} {
  set netlist_file $::env(FEC_NETLIST)
}

set sdc_file constraints/flow.sdc
if {[info exists ::env(FEC_SDC)]} {
  set sdc_file $::env(FEC_SDC)
}

set thread_count 8
if {[info exists ::env(FEC_THREADS)]} {
  set thread_count $::env(FEC_THREADS)
}
set_thread_count $thread_count
suppress_message STA 1212

set macro_masters {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
set vt_tags {L R SL}

# slow and fast corners; a hand-off timing view loads one alone, typical among them
set corners {slow fast}
if {[info exists ::env(FEC_CORNERS)]} {
  set corners $::env(FEC_CORNERS)
}
define_corners {*}$corners
foreach {corner process} {slow SS fast FF typical TT} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4*}

# design and parasitics
proc open_stage {previous} {
  if {$previous eq ""} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_tags {
      read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
      read_lef $::platform_dir/lef/$macro.lef
    }
    read_verilog $::netlist_file
    link_design fec_slice
  } else {
    read_db $::build_dir/$previous.odb
  }

  source $::platform_dir/setRC.tcl
  # the platform's clock wire estimate (51 ohm/um) is far above that of the trunk layer
  set_wire_rc -clock -layer M5
  # M8 and M9 come without resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # a constraint that matches nothing stops the stage
  tee -quiet -variable sdc_log [list read_sdc $::sdc_file]
  puts -nonewline $sdc_log
  set unmatched [regexp -all -inline {\[WARNING STA-\d+\] [^\n]* not found} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "sdc: [llength $unmatched] names match nothing: [lindex $unmatched 0]"
  }
}

# setup faults and unconstrained endpoints, leaving out scan inputs that no chain drives yet
proc check_constraints {} {
  tee -quiet -variable setup_log {check_setup -verbose}
  set open_scan 0
  set faults {}
  foreach line [split $setup_log "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match Warning:* $item]} {
      continue
    }
    if {[string match */SI $item] && [[sta::sta_to_db_pin [get_pins $item]] getNet] eq "NULL"} {
      incr open_scan
      continue
    }
    lappend faults $item
  }
  puts "constraints: $open_scan scan inputs wait for the chains"
  if {[llength $faults] > 0} {
    puts $setup_log
    error "constraints: [llength $faults] unconstrained endpoints or setup faults, first [lrange $faults 0 4]"
  }
}

# macros inside the core, on the grid, apart and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] macros legal"
}

# every supply pin on its net and every net on the grid; until the cells are
# legal, only fixed instances (macros, taps) are held to the rails
proc check_supplies {legal} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    error "supplies: [llength $unconnected] supply pins on no net, first [lrange $unconnected 0 4]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net -error_file $::build_dir/reports/grid_$net.rpt
    } else {
      check_power_grid -net $net -floorplanning -error_file $::build_dir/reports/grid_$net.rpt
    }
  }
}

# clock arrival at a register clock pin on its active edge, in ps: early, late, or
# midway between them, which is what the port budgets count from
proc clock_insertion {pin corner {side mean}} {
  sta::worst_slack_cmd max
  set edge rise
  if {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
  }
  set times {}
  foreach path_side {min max} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $path_side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ [v^] \(clock prop\)} [$path tag] -> path_corner] || $path_corner ne $corner} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($path_side eq "max" && $time > $found) || ($path_side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
    dict set times $path_side $found
  }
  if {[dict get $times min] eq "" || [dict get $times max] eq ""} {
    return ""
  }
  switch $side {
    min {return [dict get $times min]}
    max {return [dict get $times max]}
    default {return [expr {([dict get $times min] + [dict get $times max]) / 2}]}
  }
}

# port registers: the first registers in each port's cone
proc registers_from {net} {
  set found {}
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc registers_to {net} {
  set found {}
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

# the die edge that a port's pin lies on
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

# registers that capture a port's input or drive its output; none for clocks,
# supplies and the scan ports, which the chains connect
proc port_registers {bterm} {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* $name] || [string match *clk $name] || [$bterm getNet] eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [lsort -unique [registers_from [$bterm getNet]]]
  }
  lsort -unique [registers_to [$bterm getNet]]
}

# x range of the register port's pins, with 2 um either side
proc south_band {} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match reg_* [$bterm getName]]} {
      lappend xs [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $dbu}] [expr {[tcl::mathfunc::max {*}$xs] + 2 * $dbu}]
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  puts "wrote $::build_dir/$name.odb"
}
