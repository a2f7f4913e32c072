set report [open $::env(MEASURE_OUT)/cells.txt w]
puts $report $header
set hold_pattern [expr {[info exists ::env(MEASURE_HOLD_PATTERN)] ? $::env(MEASURE_HOLD_PATTERN) : "hold*"}]

# standard cells of each level: memories, the partitions and physical-only cells aside
proc add {level key value} {
  dict set ::totals $level $key [expr {[dict get $::totals $level $key] + $value}]
}

set levels [concat tarbert_rib $partitions]
foreach level $levels {
  foreach key {count area slvt_count slvt_area hold_count hold_area used_count used_area} {
    dict set totals $level $key 0
  }
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    error "$name ([get_property $inst ref_name]) has no Liberty view"
  }
  set cell_name [get_name $cell]

  # The memories' views do not mark them as macros, so standard cells are told by the kit's names.
  if {![string match *_ASAP7_75t_* $cell_name] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} {
    continue
  }
  set level tarbert_rib
  set leaf $name
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set level $partition
      set leaf [string range $name [string length $partition/] end]
      break
    }
  }
  if {![info exists area($cell_name)]} {
    set area($cell_name) [get_property $cell area]
  }
  add $level count 1
  add $level area $area($cell_name)
  if {[string match *_SL $cell_name]} {
    add $level slvt_count 1
    add $level slvt_area $area($cell_name)
  }
  if {![string match $hold_pattern $leaf]} {
    continue
  }
  add $level hold_count 1
  add $level hold_area $area($cell_name)

  # a hold buffer serves this mode when its output lies on a path with a hold check in it
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $output slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      add $level used_count 1
      add $level used_area $area($cell_name)
      break
    }
  }
}
foreach level $levels {
  set line "cells $level"
  dict for {key value} [dict get $totals $level] {
    append line [format " %s %.4f" $key $value]
  }
  puts $report $line
}
puts $report "end cells"
close $report
