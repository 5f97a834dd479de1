source flow/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_middle [expr {($core_bottom + [$core yMax] / double($dbu)) / 2}]
set row_height 0.270
set site_width 0.054

proc on_site {x} {
  expr {$::core_left + floor(($x - $::core_left) / $::site_width) * $::site_width}
}

proc on_row {y} {
  expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc find_macros {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# deinterleaver banks
set banks [dict create]
foreach name [find_macros fakeram7_128x64] {
  if {![regexp {bank\D*?(\d+)} $name -> bank]} {
    error "macros: no bank number in $name"
  }
  dict lappend banks $bank $name
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "macros: 128x64 banks are [dict keys $banks], not 0 to 3"
}

# column A at the west edge faces east, column B faces west, and the bank
# logic sits in the channel between them; bank 0 is the south row
# stacked macros stand 0.576 um apart, because the lowest pin of the upper macro
# lies on its bottom edge and breaks M4 spacing to the lower macro's obstruction;
# the gap is a multiple of the 48 nm grid that place_macro snaps to
lassign [master_size fakeram7_128x64] ram_width ram_height
set stack_gap 0.576
set deinterleaver_east 62.0
set column_a [on_site $core_left]
set column_b [on_site [expr {$core_left + $deinterleaver_east - $ram_width}]]
set column_bottom [on_row [expr {$core_middle - 2 * $ram_height - 1.5 * $stack_gap}]]
foreach bank {0 1 2 3} {
  set pair [dict get $banks $bank]
  if {[llength $pair] != 2} {
    error "macros: bank $bank has [llength $pair] 128x64 macros"
  }
  set y [expr {$column_bottom + $bank * ($ram_height + $stack_gap)}]
  place_macro -macro_name [lindex $pair 0] -location [list $column_a $y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list $column_b $y] -orientation R0
}

# channel-LLR buffer at mid width, pins east toward the LDPC staging register
lassign [master_size fakeregfile_64x64] llr_width llr_height
set llr_names [find_macros fakeregfile_64x64]
if {[llength $llr_names] != 1} {
  error "macros: expected one fakeregfile_64x64, found [llength $llr_names]"
}
set llr_x [on_site [expr {$core_left + $core_width / 2}]]
place_macro -macro_name [lindex $llr_names 0] -location [list $llr_x [on_row [expr {$core_middle - $llr_height / 2}]]] -orientation MY

# symbol-metric buffers stacked back to back with the LLR buffer, pins west
lassign [master_size fakeram7_64x28] symbol_width symbol_height
set symbol_names [find_macros fakeram7_64x28]
if {[llength $symbol_names] != 3} {
  error "macros: expected three fakeram7_64x28, found [llength $symbol_names]"
}
set symbol_x [on_site [expr {$llr_x - $symbol_width}]]
set symbol_bottom [on_row [expr {$core_middle - 1.5 * $symbol_height - $stack_gap}]]
set index 0
foreach name $symbol_names {
  place_macro -macro_name $name -location [list $symbol_x [expr {$symbol_bottom + $index * ($symbol_height + $stack_gap)}]] -orientation R0
  incr index
}

# fixed, and listed for the log
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-36s %-18s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
check_macros

# rows and taps
# row segments left beside a macro end in taps, because the kit's endcap is its tap cell
set halo_x 2.0
set halo_y 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_stage 2_2_macros
