set report [open $::env(MEASURE_OUT)/clocks.txt w]
puts $report $header
if {$::env(MEASURE_CLOCKS) ne "propagated"} {
  puts $report "clocks ideal"
  puts $report "end clocks"
  close $report
  return
}

# latency of every register's rising clock edge, midway between early and late; clock gates and memories aside
set arrival {}
set clock_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set count 0
  set sum 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set cell_name [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_* $cell_name] || [string match ICG* $cell_name]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set latency [expr {($late + $early) / 2 - $rise}]
    dict set arrival [get_full_name $inst] $latency
    dict set clock_of [get_full_name $inst] $name
    incr count
    set sum [expr {$sum + $latency}]
  }
  if {$count} {
    puts $report [format "clock %s period %.2f registers %d mean %.2f" $name [get_property $clock period] $count [expr {$sum / $count}]]
  }
}

# registers on the paths through each partition's pins, on the top's side and on the partition's
foreach partition $partitions {
  set groups {}
  foreach pin [get_pins $partition/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    set before [get_fanin -to $pin -startpoints_only -flat -only_cells]
    set after [get_fanout -from $pin -endpoints_only -flat -only_cells]
    foreach inst [concat $before $after] {
      set name [get_full_name $inst]
      if {![dict exists $arrival $name]} {
        continue
      }
      set side [expr {[string match $partition/* $name] ? "partition" : "top"}]
      dict set groups "[dict get $clock_of $name] $side" $name [dict get $arrival $name]
    }
  }
  if {![dict size $groups]} {
    error "no register clocked on a path through $partition's pins"
  }
  dict for {key members} $groups {
    set values [dict values $members]
    set worst_low [lindex [lsort -real $values] 0]
    set worst_high [lindex [lsort -real $values] end]
    set low_name [lindex [lsort -real -stride 2 -index 1 $members] 0]
    set high_name [lindex [lsort -real -stride 2 -index 1 $members] end-1]
    puts $report [format "port %s %s %s count %d mean %.2f min %.2f max %.2f early %s late %s" [lindex $key 0] $partition \
      [lindex $key 1] [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $worst_low $worst_high \
      $low_name $high_name]
  }
}
puts $report "end clocks"
close $report
