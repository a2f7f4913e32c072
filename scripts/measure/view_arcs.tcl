foreach name {MEASURE_VIEW_STEP MEASURE_LIBS MEASURE_VIEW_PORTS MEASURE_VIEW_LOAD MEASURE_VIEW_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file $::env(MEASURE_LIBS) {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
set step $::env(MEASURE_VIEW_STEP)

# Every listed port is timed against its clock alone, from or to the clock's source at time 0, with no
# uncertainty, so that the slack is the model's arc in one session and the flat path in the other.
proc port_slacks { port clock } {
  set slacks {}
  foreach delay {max min} {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      error "no $delay path through $port"
    }
    set path [lindex $paths 0]
    if {[get_full_name [get_property $path endpoint_clock]] ne $clock} {
      error "$port is timed against [get_full_name [get_property $path endpoint_clock]], not $clock"
    }
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc constrain_ports { } {
  set_clock_uncertainty 0 [all_clocks]
  foreach entry $::env(MEASURE_VIEW_PORTS) {
    lassign [split $entry :] port clock
    if {[llength [get_ports $port]] != 1} {
      error "no port $port"
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $::env(MEASURE_VIEW_LOAD) [get_ports $port]
    }
  }
}

if {$step eq "flat"} {
  # the routed levels, each partition with its own parasitics, under the constraints the view was written from
  foreach name {MEASURE_PARTITION_NETLIST MEASURE_TOP_NETLIST MEASURE_PARTITION_SPEF MEASURE_TOP_SPEF MEASURE_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "missing input for $name"
    }
  }
  foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(MEASURE_PARTITION_NETLIST)
  read_verilog $::env(MEASURE_TOP_NETLIST)
  link_design tarbert_rib
  read_spef $::env(MEASURE_TOP_SPEF)
  set partitions [get_cells -filter "ref_name == rib_partition" *]
  if {[llength $partitions] != 4} {
    error "expected four instances of rib_partition, found [llength $partitions]"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(MEASURE_PARTITION_SPEF)
  }

  # the view's constraints without driving cells, and without port delays, which are set below
  set sdc_in [open $::env(MEASURE_SDC)]
  set sdc_file $::env(MEASURE_VIEW_TABLE).sdc
  set sdc_out [open $sdc_file w]
  foreach line [split [read $sdc_in] \n] {
    if {[lindex [regexp -inline {\S+} $line] 0] ni {set_driving_cell set_input_delay set_output_delay}} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} elseif {$step eq "view"} {
  # the view alone, in a wrapper that passes the clocks and the listed ports through
  if {![info exists ::env(MEASURE_FLAT_TABLE)] || ![file readable $::env(MEASURE_FLAT_TABLE)]} {
    error "missing flat timing table"
  }
  foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
  }
  set clocks {}
  set flat {}
  set table [open $::env(MEASURE_FLAT_TABLE)]
  foreach line [split [read $table] \n] {
    switch [lindex $line 0] {
      clock { dict set clocks [lindex $line 1] [lrange $line 2 3] }
      port { dict set flat [lindex $line 1] [lrange $line 2 end] }
      "" {}
      default { error "unread line in the flat table: $line" }
    }
  }
  close $table
  set names {}
  dict for {clock period_port} $clocks {
    lappend names [lindex $period_port 1]
  }
  foreach entry $::env(MEASURE_VIEW_PORTS) {
    lappend names [lindex [split $entry :] 0]
  }
  # a listed bit brings its whole bus, whose other bits stay unconstrained
  set buses {}
  foreach name $names {
    regexp {^([^\[]+)} $name -> base
    set pins [get_lib_pins -quiet */tarbert_rib/$base*]
    set width 0
    set direction ""
    foreach pin $pins {
      set pin_name [get_property $pin name]
      if {$pin_name eq $base || [regexp "^${base}\\\[(\\d+)\\\]\$" $pin_name -> index]} {
        set direction [get_property $pin direction]
        if {$pin_name ne $base} {
          set width [expr {max($width, $index + 1)}]
        }
      }
    }
    if {$direction eq ""} {
      error "the view has no pin $name"
    }
    dict set buses $base [list $direction $width]
  }
  set wrapper $::env(MEASURE_VIEW_TABLE).v
  set stream [open $wrapper w]
  puts $stream "module view_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base direction_width} $buses {
    lassign $direction_width direction width
    if {$width > 0} {
      puts $stream "  $direction \[[expr {$width - 1}]:0\] $base;"
    } else {
      puts $stream "  $direction $base;"
    }
  }
  puts $stream "  tarbert_rib view ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design view_wrapper
  dict for {clock period_port} $clocks {
    create_clock -name $clock -period [lindex $period_port 0] [get_ports [lindex $period_port 1]]
  }
  # the view gives its clock tree's delay as arcs of the clock pins, which count only in propagated clocks
  set_propagated_clock [all_clocks]

  # The view's delay arcs carry no derate, and its setup and hold arcs carry the block's own, so it is
  # timed under the global derates of the SDC, as the level above it would time it.
  if {![info exists ::env(MEASURE_SDC)] || ![file readable $::env(MEASURE_SDC)]} {
    error "missing input for MEASURE_SDC"
  }
  set sdc_in [open $::env(MEASURE_SDC)]
  set derates 0
  foreach line [split [read $sdc_in] \n] {
    if {[string match set_timing_derate* [string trimleft $line]] && [string first {[} $line] < 0} {
      eval $line
      incr derates
    }
  }
  close $sdc_in
  if {$derates == 0} {
    error "no global derate in $::env(MEASURE_SDC)"
  }
} else {
  error "unknown step $step"
}

constrain_ports

set stream [open $::env(MEASURE_VIEW_TABLE) w]
if {$step eq "flat"} {
  foreach entry $::env(MEASURE_VIEW_PORTS) {
    set clock [lindex [split $entry :] 1]
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
      error "$clock has no single source port"
    }
    puts $stream "clock $clock [get_property [get_clocks $clock] period] [get_full_name [lindex $sources 0]]"
  }
}
set failed 0
foreach entry $::env(MEASURE_VIEW_PORTS) {
  lassign [split $entry :] port clock
  lassign [port_slacks $port $clock] setup hold
  if {$step eq "flat"} {
    puts $stream [format "port %s %.2f %.2f" $port $setup $hold]
  } else {
    lassign [dict get $flat $port] flat_setup flat_hold
    set setup_difference [expr {$setup - $flat_setup}]
    set hold_difference [expr {$hold - $flat_hold}]
    set verdict ok
    if {abs($setup_difference) > $::env(MEASURE_VIEW_LIMIT) || abs($hold_difference) > $::env(MEASURE_VIEW_LIMIT)} {
      set verdict FAIL
      incr failed
    }
    puts $stream [format "%-20s %-10s setup view %8.2f flat %8.2f diff %7.2f  hold view %8.2f flat %8.2f diff %7.2f  %s" \
      $port $clock $setup $flat_setup $setup_difference $hold $flat_hold $hold_difference $verdict]
  }
}
close $stream
if {$failed > 0} {
  error "$failed ports differ from flat timing by more than $::env(MEASURE_VIEW_LIMIT) ps"
}
