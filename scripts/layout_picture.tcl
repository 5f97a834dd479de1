# dumps the die, macros, cells and clock-tree cells of a database for scripts/layout_picture.py
set build_dir [expr {[info exists ::env(FEC_BUILD)] ? $::env(FEC_BUILD) : "build/fec_slice"}]
set stage [expr {[info exists ::env(FEC_CHECK_DB)] ? $::env(FEC_CHECK_DB) : "4_cts"}]
set out [expr {[info exists ::env(FEC_PICTURE_DATA)] ? $::env(FEC_PICTURE_DATA) : "$build_dir/picture.tsv"}]

read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# cells that a start database lacks are drawn as new (an ECO on that database)
set start_cells {}
if {[info exists ::env(FEC_PICTURE_START)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(FEC_PICTURE_START)
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set start_cells [$inst getName] 1
  }
  if {[dict size $start_cells] == 0} {
    error "layout_picture: no cells in $::env(FEC_PICTURE_START)"
  }
}
set micron [[$block getTech] getDbUnitsPerMicron]
set stream [open $out w]

proc box_line {stream kind box micron} {
  puts $stream [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

box_line $stream die [$block getDieArea] $micron
box_line $stream core [$block getCoreArea] $micron

# clock nets are those that reach a clock pin
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set clock_cells [[$driver getInst] getName] 1
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set kind clock
  } elseif {[$master isFiller] || [$master isEndCap] || [string match "TAPCELL*" [$master getName]]} {
    continue
  } elseif {[dict size $start_cells] > 0 && ![dict exists $start_cells [$inst getName]]} {
    set kind new
  } else {
    set kind cell
  }
  box_line $stream $kind [$inst getBBox] $micron
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      box_line $stream pin $box $micron
    }
  }
}

close $stream
puts "layout_picture: wrote $out"
