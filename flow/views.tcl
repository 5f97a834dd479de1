set ::clock_tree_built 1
source flow/common.tcl

# the views are timed without the input driving cell, because the view writer folds
# it into every arc and the integrating level applies its own; a run-time copy of
# the mode's constraints leaves it out
set view_dir $build_dir/views
file mkdir $view_dir
set mode_sdc $sdc_file
set environment_file $view_dir/environment_without_drive.sdc
set handle [open constraints/common/environment.sdc]
set environment [regsub -all -line {^set_driving_cell .*$} [read $handle] ""]
close $handle
set handle [open $environment_file w]
puts $handle $environment
close $handle
set handle [open $mode_sdc]
set constraints [string map [list constraints/common/environment.sdc $environment_file] [read $handle]]
close $handle
set sdc_file $view_dir/[file tail $mode_sdc]
set handle [open $sdc_file w]
puts $handle $constraints
close $handle
# the parasitics go in ahead of the constraints, because the constraints take the port
# registers' mean clock arrival as their reference when they are read
# the kit has one set of extraction rules, so every corner reads the same parasitics
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_slow.spef
read_sdc $sdc_file

# hand-off views; this session loads the one corner that FEC_CORNERS names
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: load exactly one corner, not '$corners'"
}

# constraints of the mode at this corner
# the port budgets name, for each clock, the register nearest the mean arrival at the loaded
# corner, and that register differs between corners, so each corner gets its own file
set view_sdc $view_dir/fec_slice_[file rootname [file tail $mode_sdc]]_$corner.sdc
write_sdc -no_timestamp $view_sdc
puts "wrote $view_sdc"

# shift mode gives constraints only
if {[info exists ::env(FEC_VIEW_SDC_ONLY)]} {
  exit
}
write_timing_model -library_name fec_slice_$corner -cell_name fec_slice $view_dir/fec_slice_$corner.lib
puts "wrote $view_dir/fec_slice_$corner.lib"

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
