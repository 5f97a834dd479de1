source flow/common.tcl
open_stage 2_4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en drives no net"
}

# swap every flop for its scan twin
# the twins have two more pins, which dbInst::swapMaster refuses, so each flop
# is built anew under its own name; SI stays open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

# no flop without a twin
set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left] > 0} {
  error "scan: [llength $left] flops have no scan twin, first [lrange $left 0 4]"
}
puts "scan: $swapped flops swapped for SDFH/SDFL, SE on scan_en"

write_stage 3_1_scan
