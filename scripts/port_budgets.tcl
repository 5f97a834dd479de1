# interfaces of the port budgets
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set port_groups [list \
  symbol_input {sym_* rst_n} \
  payload_ready {pay_ready} \
  payload {pay_data* pay_valid pay_last pay_status*} \
  register_input {reg_rst_n reg_req reg_we reg_addr* reg_wdata*} \
  register_output {reg_ack reg_rdata*} \
  scan_input_clk $core_scan_in \
  scan_output_clk $core_scan_out \
  scan_input_reg_clk {scan_in[15]} \
  scan_output_reg_clk {scan_out[15]}]

# worst slack in ps of the paths from a group's inputs or to its outputs
proc group_slack {patterns side} {
  set ports [get_ports $patterns]
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $direction $ports -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  format %.1f [get_property $path slack]
}

# signal ports that no constrained path starts or ends at
proc untimed_ports {} {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $option $port -path_delay min_max]] == 0} {
      lappend found [get_full_name $port]
    }
  }
  lsort -dictionary $found
}
