foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DESIGN_DB)

set sdc $::env(SDC)
set failures 0

# every message of the read is kept, because a pattern that matches nothing is only a warning
utl::teeStringBegin
read_sdc $sdc
set read_log [utl::teeStringEnd]
foreach line [split $read_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    puts "check_constraints: $sdc: $line"
    incr failures
  }
}

# unconstrained endpoints, ports without delays, unclocked registers, loops
utl::teeStringBegin
set clean [check_setup -verbose]
set setup_log [utl::teeStringEnd]
if {!$clean} {
  set shown 0
  foreach line [split [string trim $setup_log] "\n"] {
    if {[string match {Warning:*} [string trim $line]]} {
      puts "check_constraints: $sdc: [string trim $line]"
      set shown 0
    } elseif {[incr shown] <= 5} {
      puts "check_constraints:   [string trim $line]"
    }
  }
  incr failures
} else {
  puts "check_constraints: $sdc: check_setup is clean"
}

# exceptions are taken from the SDC as OpenSTA wrote it back, with every object resolved
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $written

# an exception matches when a setup path runs through its points; a hold-only false path is found that way too
proc exception_paths {args} {
  set selection {}
  set keys {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $keys} {
      incr i
      lappend selection $word [lindex $args $i]
    }
  }
  return [llength [find_timing_paths {*}$selection -path_delay max -group_path_count 1]]
}

set exceptions 0
foreach line [split $text "\n"] {
  if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line]} {
    continue
  }
  incr exceptions
  if {[string match {set_false_path*} $line] && ![string match {* -hold*} $line]} {
    puts "check_constraints: $sdc: a false path removes the setup bound, which a crossing keeps as set_max_delay: $line"
    incr failures
    continue
  }
  set found [eval [regsub {^\S+} $line exception_paths]]
  if {!$found} {
    puts "check_constraints: $sdc: matches no path: $line"
    incr failures
  }
}

puts "check_constraints: $sdc: $exceptions exception(s) checked"

if {$failures} {
  puts "check_constraints: $sdc: FAIL ($failures finding(s))"
  exit 1
}
puts "check_constraints: $sdc: PASS"
