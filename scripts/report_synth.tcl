foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)

# cell counts
array set count {total 0 macro 0 buffer 0 tie 0 flop 0 gate 0 inverter 0 lvt 0 rvt 0 slvt 0}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  incr count(total)
  switch -glob $master {
    fakeram* - fakeregfile* { incr count(macro); continue }
    BUF* - HB* { incr count(buffer) }
    TIE* { incr count(tie) }
    INV* { incr count(inverter) }
    DFF* - SDF* - DHL* - DLL* { incr count(flop) }
    ICG* { incr count(gate) }
  }
  switch -glob $master {
    *_ASAP7_75t_L { incr count(lvt) }
    *_ASAP7_75t_R { incr count(rvt) }
    *_ASAP7_75t_SL { incr count(slvt) }
  }
}
set standard [expr {$count(total) - $count(macro)}]
set logic [expr {$standard - $count(buffer) - $count(tie)}]

puts "cells"
puts [format "  %-28s %8d" "all instances" $count(total)]
puts [format "  %-28s %8d" "macros" $count(macro)]
puts [format "  %-28s %8d" "standard cells" $standard]
puts [format "  %-28s %8d" "logic (no buffers or ties)" $logic]
puts [format "  %-28s %8d" "buffers" $count(buffer)]
puts [format "  %-28s %8d" "inverters" $count(inverter)]
puts [format "  %-28s %8d" "ties" $count(tie)]
puts [format "  %-28s %8d" "flops" $count(flop)]
puts [format "  %-28s %8d" "clock gates" $count(gate)]
foreach vt {lvt rvt slvt} {
  puts [format "  %-28s %8d  %5.1f%%" "[string toupper $vt] cells" $count($vt) [expr {100.0 * $count($vt) / max($standard, 1)}]]
}

# slow corner, ideal clocks, no wire parasitics
puts "timing"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "slowest endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
