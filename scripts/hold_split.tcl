set ::clock_tree_built 1
source flow/common.tcl
set stage 5_route
if {[info exists ::env(FEC_CHECK_DB)]} {
  set stage $::env(FEC_CHECK_DB)
}
open_stage $stage
if {[info exists ::env(FEC_SPEF)]} {
  # one read per corner: a file read without -corner reaches the first corner only, and the
  # fast corner was then timed without the extracted wires (4 to 5 ps early at the port
  # registers in the fourth full run); %corner% in the path stands for the corner's name
  foreach corner $corners {
    read_spef -corner $corner [string map [list %corner% $corner] $::env(FEC_SPEF)]
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
  string map {\\ ""} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# the instance that drives a register's clock pin: a clock gate copy, a tree buffer or a port buffer
proc leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock $iterm
      }
    }
  }
  if {$clock eq "" || [$clock getNet] eq "NULL"} {
    return "unclocked"
  }
  set driver [driver_of [$clock getNet]]
  if {$driver eq ""} {
    return "port [[$clock getNet] getName]"
  }
  plain [[$driver getInst] getName]
}

# register array of a flop, or the macro's own name
proc unit_of {inst} {
  set name [plain [$inst getName]]
  regsub {\$.*$} $name "" name
  regsub {(\[\d+\])+$} $name "" name
  return $name
}

# loads behind a buffer, through further buffers
proc loads_behind {inst} {
  set loads {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# first driver in front of a buffer that is not itself a buffer
proc source_before {inst} {
  for {set step 0} {$step < 100} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {![is_buffer [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
  return ""
}

# leaf of a path's start or end, a port standing for itself
proc leaf_at {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [plain $name]"
  }
  leaf_of [[sta::sta_to_db_pin $pin] getInst]
}

# hold buffers, as repair_timing names them
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [is_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  error "hold_split: no hold buffers in $stage"
}

# scan buffers are found by their loads and the flop in front of them; any other buffer
# by the shortest path through it, because a buffer at a driver serves logic, not a register pin
set classes [dict create]
set units [dict create]
set pairs [dict create]
set same_leaf [dict create]
set area 0.0
foreach inst $hold_buffers {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set scan_load ""
  foreach load [loads_behind $inst] {
    lassign $load kind iterm
    if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set scan_load $iterm
      break
    }
  }

  if {$scan_load ne ""} {
    set class scan
    set capture [leaf_of [$scan_load getInst]]
    set source [source_before $inst]
    if {$source eq ""} {
      set launch "port scan_in"
    } elseif {[string match SDF* [[[$source getInst] getMaster] getName]]} {
      set launch [leaf_of [$source getInst]]
    } else {
      set launch "logic [plain [[$source getInst] getName]]"
    }
  } else {
    set ends [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      set class "functional, no timed path"
      set unit "-"
      set launch "-"
      set capture "-"
    } else {
      set start [get_property [lindex $ends 0] startpoint]
      set end [get_property [lindex $ends 0] endpoint]
      set launch [leaf_at $start]
      set capture [leaf_at $end]
      set end_name [get_full_name $end]
      if {[string first / $end_name] < 0} {
        set class "functional, output port"
        set unit [plain $end_name]
      } else {
        set iterm [sta::sta_to_db_pin $end]
        set sink [$iterm getInst]
        set sink_master [$sink getMaster]
        if {[string match SDF* [$sink_master getName]]} {
          set class "functional, flop [[$iterm getMTerm] getName]"
        } elseif {[string match ICG* [$sink_master getName]]} {
          set class "functional, clock gate [[$iterm getMTerm] getName]"
        } elseif {[$sink_master isBlock]} {
          set class "functional, SRAM input"
        } else {
          set class "functional, other"
        }
        set unit [unit_of $sink]
      }
    }
    dict incr units $unit
  }
  dict incr classes $class

  set group [expr {$class eq "scan" ? "scan" : "functional"}]
  dict incr pairs [list $group $launch $capture]
  if {$launch eq $capture} {
    dict incr same_leaf $group
  }
}

# scan links, across leaves and within one
set links [dict create cross 0 within 0]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set source [driver_of [[$inst findITerm SI] getNet]]
  if {$source ne "" && [is_buffer [$source getInst]]} {
    set source [source_before [$source getInst]]
  }
  if {$source ne "" && [string match SDF* [[[$source getInst] getMaster] getName]]} {
    dict incr links [expr {[leaf_of [$source getInst]] eq [leaf_of $inst] ? "within" : "cross"}]
  }
}

proc count_sorted {counts} {
  set items {}
  dict for {key count} $counts {
    lappend items [list $key $count]
  }
  lsort -integer -decreasing -index 1 $items
}

# leakage at the slow corner
set scene [sta::find_scene slow]
set leakage 0.0
foreach inst $hold_buffers {
  set leakage [expr {$leakage + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 2]}]
}

proc out {line} {
  puts "hold_split: $line"
}
set total [llength $hold_buffers]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
out "hold buffers in $build_dir/$stage.odb"
out ""
out [format "%-40s %7d  %.1f%% of %d cells" total $total [expr {100.0 * $total / $cells}] $cells]
out [format "%-40s %7.2f um2" area $area]
out [format "%-40s %7.3f uW at the slow corner" leakage [expr {$leakage * 1e6}]]
out ""
out [format "%-40s %7s %6s" class buffers share]
foreach item [count_sorted $classes] {
  lassign $item class count
  out [format "%-40s %7d %5.1f%%" $class $count [expr {100.0 * $count / $total}]]
}
out ""
foreach group {scan functional} {
  set group_total 0
  dict for {key count} $pairs {
    if {[lindex $key 0] eq $group} {
      incr group_total $count
    }
  }
  set same 0
  if {[dict exists $same_leaf $group]} {
    set same [dict get $same_leaf $group]
  }
  out [format "%s: %d buffers, %d of them between registers on one leaf" $group $group_total $same]
}
out [format "scan links: %d between leaves, %d within one leaf" [dict get $links cross] [dict get $links within]]
out ""
out [format "%-60s %7s" "functional unit (capturing register array)" buffers]
set listed 0
set rest 0
foreach item [count_sorted $units] {
  lassign $item unit count
  if {$listed < 25} {
    out [format "%-60s %7d" $unit $count]
    incr listed
  } else {
    incr rest $count
  }
}
if {$rest > 0} {
  out [format "%-60s %7d" "[expr {[dict size $units] - $listed}] other arrays" $rest]
}
foreach group {scan functional} {
  out ""
  out [format "%-10s %-48s %-48s %7s" $group launching capturing buffers]
  set listed 0
  foreach item [count_sorted $pairs] {
    lassign $item key count
    lassign $key pair_group launch capture
    if {$pair_group ne $group} {
      continue
    }
    out [format "%-10s %-48s %-48s %7d" "" $launch $capture $count]
    if {[incr listed] >= 20} {
      break
    }
  }
}
