set report [open $::env(MEASURE_OUT)/timing.txt w]
set paths_file $::env(MEASURE_OUT)/crossing_paths.txt
file delete $paths_file
puts $report $header

# whole design
foreach {check delay} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 2]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF)} $text -> worst]} {
    error "unparsed worst slack: $text"
  }
  with_output_to_variable text [list report_tns -$delay -digits 2]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} {
    error "unparsed total negative slack: $text"
  }
  puts $report "${check}_wns $worst"
  puts $report "${check}_tns $total"
}

# paths across each partition's boundary, inputs and outputs apart, clock pin aside
foreach partition $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $partition/*] {
      if {[get_name $pin] ne "clk"} {
        lappend pins $pin
      }
    }
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts $report "crossing $check $partition $direction none"
        continue
      }
      set end [lindex $ends 0]
      puts $report [format "crossing %s %s %s %.2f %s %s" $check $partition $direction [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      report_checks -through $pins -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 2 >> $paths_file
    }
  }
}

# the worst paths of the whole design, for the record
set worst_file $::env(MEASURE_OUT)/worst_paths.txt
file delete $worst_file
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $worst_file
}
puts $report "end timing"
close $report
