source flow/common.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2}]

proc bits {bus width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# pins in list order from the first position, south to north or west to east
proc place_side {names edge layer first step} {
  set position $first
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $::die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# symbol input and clock, west edge at mid height
# these run east over the mirrored 128x64 column on M6, which the macro leaves free
set west_step 0.640
set clock_gap 2.0
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary
# lanes 0 and 1 (bits 13 to 0) lie south of the clock, toward banks 0 and 1
set below [bits sym_data 14]
place_side $below west M6 [expr {$middle - $clock_gap - ([llength $below] - 1) * $west_step}] $west_step
set above [concat [lrange [bits sym_data 28] 14 end] sym_valid sym_sof rst_n]
place_side $above west M6 [expr {$middle + $clock_gap}] $west_step

# payload, east edge at mid height
set east_step 0.480
set payload [concat [bits pay_data 16] pay_valid pay_last [bits pay_status 8] pay_ready]
place_side $payload east M4 [expr {$middle - ([llength $payload] - 1) * $east_step / 2}] $east_step

# register port and scan, south edge below the register block
set south_start [expr {$die_width * 100.0 / 220.0}]
set south_end [expr {$die_width * 140.0 / 220.0}]
set register_in [concat scan_en [bits scan_in 16] reg_rst_n reg_req reg_we [bits reg_addr 6] [bits reg_wdata 32]]
set register_out [concat reg_ack [bits reg_rdata 32] [bits scan_out 16]]
set south_step [expr {($south_end - $south_start - 2 * $clock_gap) / ([llength $register_in] + [llength $register_out] - 1)}]
place_side $register_in south M5 $south_start $south_step
set register_clock [expr {$south_start + ([llength $register_in] - 1) * $south_step + $clock_gap}]
place_pin -pin_name reg_clk -layer M5 -location [list $register_clock 0] -force_to_die_boundary
place_side $register_out south M5 [expr {$register_clock + $clock_gap}] $south_step

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: unplaced ports $unplaced"
}

write_stage 2_3_pins
