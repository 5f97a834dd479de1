set ::clock_tree_built 1
source flow/common.tcl

# hand-off views; this session loads the one corner that FEC_CORNERS names
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: load exactly one corner, not '$corners'"
}
set view_dir $build_dir/views
file mkdir $view_dir
set mode_sdc $sdc_file
set mode [file rootname [file tail $mode_sdc]]

# the views are timed without the input driving cell, because the view writer folds
# it into every arc and the integrating level applies its own; a run-time copy of
# the mode's constraints leaves it out, one for each session, since the corners run side by side
set work_dir $build_dir/views_work/${mode}_$corner
file mkdir $work_dir
set environment_file $work_dir/environment_without_drive.sdc
set handle [open constraints/common/environment.sdc]
set environment [regsub -all -line {^set_driving_cell .*$} [read $handle] ""]
close $handle
set handle [open $environment_file w]
puts $handle $environment
close $handle
set handle [open $mode_sdc]
set constraints [string map [list constraints/common/environment.sdc $environment_file] [read $handle]]
close $handle
set sdc_file $work_dir/[file tail $mode_sdc]
set handle [open $sdc_file w]
puts $handle $constraints
close $handle
# the parasitics go in ahead of the constraints, because the constraints take the port
# registers' mean clock arrival as their reference when they are read
# the kit has one set of extraction rules, so every corner reads the same parasitics
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_slow.spef
read_sdc $sdc_file

# constraints of the mode at this corner
# the port budgets name, for each clock, the register nearest the mean arrival at the loaded
# corner, and that register differs between corners, so each corner gets its own file
set view_sdc $view_dir/fec_slice_${mode}_$corner.sdc
write_sdc -no_timestamp $view_sdc
puts "wrote $view_sdc"

# shift mode gives constraints only
if {[info exists ::env(FEC_VIEW_SDC_ONLY)]} {
  exit
}

# the writer's own model, kept apart from the views
write_timing_model -library_name fec_slice_$corner -cell_name fec_slice $work_dir/fec_slice_$corner.lib

# arcs over the transitions at the inputs
# the writer times every arc with undriven inputs, its check arcs without the derates and
# each clock-to-output arc by its longest path alone, which left the views up to 53 ps
# optimistic. The check arcs are timed again here from the derated paths, over the data and
# the clock transition. The clock-to-output arcs are timed again at the outputs' load over
# the clock transition, with the writer's shape over the load, by the longest path and, in a
# library of their own that the integrating level reads for min analysis, by the shortest.
# The delay arcs stay nominal and take that level's derate like any cell, and its drive is
# added at each pin.
set_cmd_units -time ps -capacitance fF
set clock_ports [get_ports {clk reg_clk}]
set data_transitions {5 20 40 80}
set clock_transitions {0 10 20 30 40 60}
set check_clock_transitions {10 20 30 60}

proc check_margin {name clock type rise_fall} {
  set side [dict get {setup_rising max hold_rising min} $type]
  set path_end [lindex [find_timing_paths -${rise_fall}_from [get_ports $name] -to [get_clocks $clock] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || ![$path_end is_check]} {
    error "views: no $type check from $name to $clock"
  }
  set start [get_property [lindex [get_property $path_end points] 0] arrival]
  set data [expr {[$path_end data_arrival_time] * 1e12 - $start}]
  set clock_delay [expr {[$path_end target_clk_delay] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  if {$side eq "max"} {
    return [expr {$data - $clock_delay + $margin}]
  }
  expr {$clock_delay - $data + $margin}
}

proc output_driver {name} {
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
    }
  }
  error "views: no driver of $name"
}

proc index_line {name values} {
  format {%s("%s");} $name [join [lmap value $values {format %.5f $value}] ", "]
}

proc values_line {indent rows} {
  set texts [lmap row $rows {join [lmap value $row {format %.5f $value}] ", "}]
  return "${indent}values(\"[join $texts "\", \\\n$indent  \""]\");"
}

# the writer's timing groups, each with its pin
set handle [open $work_dir/fec_slice_$corner.lib]
set lines [split [read $handle] "\n"]
close $handle
set pieces {}
set group {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  }
  if {[llength $group] == 0 && [regexp {^(\s*)timing\(\) \{} $line -> group_indent]} {
    set group [list $line]
    continue
  }
  if {[llength $group] > 0} {
    lappend group $line
    if {[string trimright $line] eq "$group_indent\}"} {
      set text [join $group "\n"]
      set related ""
      set type ""
      regexp {related_pin : "([^"]+)"} $text -> related
      regexp {timing_type : (\w+)} $text -> type
      lappend pieces [list group $pin $related $type $group]
      set group {}
    }
    continue
  }
  lappend pieces [list line $line]
}

set checks {}
set outputs {}
foreach piece $pieces {
  if {[lindex $piece 0] ne "group"} {
    continue
  }
  lassign $piece kind pin related type group
  set text [join $group "\n"]
  if {$type in {setup_rising hold_rising}} {
    if {[regexp -all {_constraint\(scalar\)} $text] != [regexp -all {_constraint\(} $text]} {
      error "views: a $type arc of $pin is not a scalar"
    }
    foreach rise_fall {rise fall} {
      if {[string match "*${rise_fall}_constraint(*" $text]} {
        lappend checks [list $pin $related $type $rise_fall]
      }
    }
  } elseif {$type eq "rising_edge"} {
    if {[regexp -all {cell_(rise|fall)\(template_1\)} $text] != [regexp -all {cell_(rise|fall)\(} $text]} {
      error "views: a clock-to-output arc of $pin is not a table over the load"
    }
    lappend outputs $pin
  } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
    error "views: $pin has an arc of type $type, which this stage does not rewrite"
  }
}

# longest and shortest clock-to-output path over the clock transition at the outputs' load,
# nominal like the writer's tables, which give only the longest path with an undriven clock
# and whose shape over the load is kept
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $environment -> output_load]} {
  error "views: no output load in constraints/common/environment.sdc"
}
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
set_input_transition 0 [all_inputs -no_clocks]
set output_arrival [dict create]
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_ports
  sta::worst_slack_cmd max
  foreach name $outputs {
    set driver [output_driver $name]
    foreach rise_fall {rise fall} {
      foreach side {max min} {
        dict lappend output_arrival [list $name $rise_fall $side] [get_property $driver arrival_${side}_$rise_fall]
      }
    }
  }
}

# check arcs with the derates, over the data and the clock transition
source constraints/common/derates.sdc
set margins [dict create]
foreach clock_transition $check_clock_transitions {
  set_input_transition $clock_transition $clock_ports
  foreach transition $data_transitions {
    set_input_transition $transition [all_inputs -no_clocks]
    foreach check $checks {
      dict set margins $check $transition $clock_transition [check_margin {*}$check]
    }
  }
}

proc check_group {group pin related type} {
  set written {}
  set rise_fall ""
  foreach line $group {
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rise_fall]} {
      lappend written "$indent${rise_fall}_constraint(check_template) \{"
      lappend written "$indent  [index_line index_1 $::data_transitions]"
      lappend written "$indent  [index_line index_2 $::check_clock_transitions]"
      set rows [lmap transition $::data_transitions {
        lmap clock_transition $::check_clock_transitions {
          dict get $::margins [list $pin $related $type $rise_fall] $transition $clock_transition
        }
      }]
      lappend written [values_line "$indent  " $rows]
    } elseif {$rise_fall ne "" && [regexp {^\s*values\(} $line]} {
      set rise_fall ""
    } else {
      lappend written $line
    }
  }
  return $written
}

# linear in a table row, as the tables are read
proc interpolate {indices values point} {
  for {set index 1} {$index < [llength $indices] - 1 && [lindex $indices $index] < $point} {incr index} {
  }
  set low [lindex $indices [expr {$index - 1}]]
  set high [lindex $indices $index]
  set fraction [expr {($point - $low) / ($high - $low)}]
  expr {[lindex $values [expr {$index - 1}]] + $fraction * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}
}

proc delay_group {group pin side} {
  set written {}
  set rise_fall ""
  foreach line $group {
    if {[regexp {^(\s*)cell_(rise|fall)\(template_1\) \{} $line -> indent rise_fall]} {
      lappend written "${indent}cell_${rise_fall}(delay_template) \{"
    } elseif {$rise_fall ne "" && [regexp {^(\s*)index_1\("([^"]+)"\);} $line -> indent loads]} {
      set loads [split [string map {" " ""} $loads] ,]
      lappend written "$indent[index_line index_1 $::clock_transitions]"
      lappend written "$indent[string map {index_1 index_2} [string trim $line]]"
    } elseif {$rise_fall ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent row]} {
      set row [split [string map {" " ""} $row] ,]
      set reference [interpolate $loads $row $::output_load]
      set rows [lmap arrival [dict get $::output_arrival [list $pin $rise_fall $side]] {
        lmap value $row {expr {$value - $reference + $arrival}}
      }]
      lappend written [values_line $indent $rows]
      set rise_fall ""
    } else {
      lappend written $line
    }
  }
  return $written
}

# one library with the longest clock-to-output paths and one with the shortest, since an
# arc holds one delay
foreach side {max min} {
  set written {}
  set in_template 0
  foreach piece $pieces {
    if {[lindex $piece 0] eq "line"} {
      set line [lindex $piece 1]
      if {$side eq "min"} {
        regsub {^library \((\w+)\)} $line {library (\1_min)} line
      }
      lappend written $line
      if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
        set in_template 1
      } elseif {$in_template && [regexp {^\s*index_1\(} $line]} {
        set load_index [string map {index_1 index_2} [string trim $line]]
      } elseif {$in_template && [regexp {^\s*\}\s*$} $line]} {
        set in_template 0
        lappend written "  lu_table_template(check_template) \{"
        lappend written "    variable_1 : constrained_pin_transition;"
        lappend written "    variable_2 : related_pin_transition;"
        lappend written "    [index_line index_1 $data_transitions]"
        lappend written "    [index_line index_2 $check_clock_transitions]"
        lappend written "  \}"
        lappend written "  lu_table_template(delay_template) \{"
        lappend written "    variable_1 : input_net_transition;"
        lappend written "    variable_2 : total_output_net_capacitance;"
        lappend written "    [index_line index_1 $clock_transitions]"
        lappend written "    $load_index"
        lappend written "  \}"
      }
      continue
    }
    lassign $piece kind pin related type group
    if {$type in {setup_rising hold_rising}} {
      lappend written {*}[check_group $group $pin $related $type]
    } elseif {$type eq "rising_edge"} {
      lappend written {*}[delay_group $group $pin $side]
    } else {
      lappend written {*}$group
    }
  }
  if {![info exists load_index]} {
    error "views: the model has no table template over the load"
  }

  # supply pins
  # the writer lists VDD and VSS as plain inputs; they become supply pins at the corner's voltage
  set text [join $written "\n"]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: the model gives no nominal voltage"
  }
  foreach {net kind} {VDD primary_power VSS primary_ground} {
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $net]
    set replacement [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $net $net $kind]
    if {[regsub $pattern $text $replacement text] != 1} {
      error "views: no plain pin $net in the model"
    }
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
  set library_file $view_dir/fec_slice_$corner[expr {$side eq "min" ? "_min" : ""}].lib
  set handle [open $library_file w]
  puts -nonewline $handle $text
  close $handle
  puts "wrote $library_file"
}
puts [format "views: %d check arcs timed with the derates over %d data and %d clock transitions, %d outputs with their longest and shortest path over %d clock transitions" \
  [llength $checks] [llength $data_transitions] [llength $check_clock_transitions] [llength $outputs] [llength $clock_transitions]]

# abstract, netlist and constraints once, from the slow session
if {$corner eq "slow"} {
  # the M8 straps become supply pins beside the M9 ones, so that the abstract obstructs only
  # M1 to M7; this session writes no database, so the flow's layout keeps its M9 pins alone
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m8 && ![$box isVia]} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/fec_slice.lef

  # M8 and M9 hold only the supply mesh, now all in pins, so their obstructions go
  set handle [open $view_dir/fec_slice.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer in {M8 M9}}]
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set handle [open $view_dir/fec_slice.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  file copy -force $build_dir/6_final.v $view_dir/fec_slice.v
  file copy -force $build_dir/6_final.gds $view_dir/fec_slice.gds
  foreach spef_corner {slow fast} {
    file copy -force $build_dir/6_final_$spef_corner.spef $view_dir/fec_slice_$spef_corner.spef
  }
  puts "wrote $view_dir/fec_slice.lef, netlist, GDS and SPEF"
}
