proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 890 "$name is not set"
  }
  return $::env($name)
}

proc must_exist {path} {
  if {![file exists $path]} {
    utl::error FLW 891 "missing input $path"
  }
  return $path
}

set step [need ECO_STEP]
set tables [need ECO_TABLES]
set hold_margin [need ECO_HOLD_MARGIN]
set trim_margin [need ECO_TRIM_MARGIN]
set setup_margin [need ECO_SETUP_MARGIN]
set corners {SS TT FF}
set test_modes {shift capture}

if {$step eq "extract"} {
  read_db [must_exist [need ECO_DB]]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [must_exist [need ECO_RCX_RULES]]
  write_spef [need ECO_SPEF]
  exit
}

if {$step eq "measure"} {
  set mode [need ECO_MODE]
  set corner [need ECO_CORNER]

  # the routed top as sign-off times it, one mode and corner
  foreach file [need ECO_LIBERTY] {
    read_liberty [must_exist $file]
  }
  read_db [must_exist [need ECO_DB]]
  set spef [must_exist [need ECO_SPEF]]
  read_spef $spef
  set ::clock_tree_built 1
  source [must_exist [need ECO_SDC]]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # An SDC that asks for clock arrivals keeps the nets' reduced models, which its set_load does not reach.
  # The parasitics are read again after it.
  read_spef $spef
  set_cmd_units -time ps -capacitance fF

  file mkdir $tables
  set out [open $tables/${mode}_$corner.txt w]
  set scan_ports [get_ports test_scan_in*]
  if {[llength $scan_ports] == 0} {
    utl::error FLW 892 "no test_scan_in port"
  }

  if {$mode in $test_modes} {
    # hold misses and near misses
    set window [expr {$hold_margin + 60}]
    foreach path [find_timing_paths -path_delay min -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set port [expr {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]}]
      set end [get_property $path endpoint]
      set name [get_full_name $end]

      # an output is padded ahead of the buffer that drives it
      if {[llength [get_ports -quiet $name]]} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $end] -filter "direction == output"]
        set inputs [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"]
        if {[llength $driver] != 1 || [llength $inputs] != 1} {
          utl::error FLW 911 "output $name is not driven by one buffer"
        }
        set name [get_full_name $inputs]
      }
      puts $out [list hold $name [get_property $path slack] $port]
    }

    # every scan input path with the delay of each of its hold buffers
    foreach port $scan_ports {
      set path [lindex [find_timing_paths -path_delay min -from $port] 0]
      set cells {}
      set last 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
          set instance [get_property $pin instance]
          set master [get_property [get_property $instance liberty_cell] name]
          set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
          set fanout [expr {[llength $loads] + [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]}]
          # a cell at the port itself stays, as the port's buffer
          set input [get_pins -of_objects $instance -filter "direction == input"]
          set at_port [llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]
          if {[string match HB* $master] && $fanout == 1 && !$at_port} {
            lappend cells [get_full_name $instance] $master [expr {$arrival - $last}]
          }
        }
        set last $arrival
      }
      puts $out [list scan [get_full_name $port] [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
    }

    # early delay of each kind of delay cell, the median over its instances that drive one pin
    foreach master [need ECO_DELAY_CELLS] {
      set delays {}
      foreach instance [lrange [get_cells -quiet -hierarchical -filter "ref_name == $master"] 0 499] {
        set output [get_pins -of_objects $instance -filter "direction == output"]
        set input [get_pins -of_objects $instance -filter "direction == input"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} continue
        set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
        if {$rise > 0 && $fall > 0 && $rise < 1e4 && $fall < 1e4} {
          lappend delays [expr {min($rise, $fall)}]
        }
      }
      if {[llength $delays]} {
        set delays [lsort -real $delays]
        puts $out [list cell $master [lindex $delays [expr {[llength $delays] / 2}]]]
      }
    }

    # the worst hold at the outputs, which the tester's clock is compared with
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $out [list outputs $worst]
  } else {
    # setup at every pin that a test mode may pad, at any corner
    set pins {}
    foreach table [glob -nocomplain $tables/shift_*.txt $tables/capture_*.txt] {
      set file [open $table]
      foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "hold"} {
          dict set pins [lindex $line 1] 1
        }
      }
      close $file
    }
    if {[dict size $pins] == 0} {
      utl::error FLW 910 "no test mode table in $tables"
    }
    foreach name [dict keys $pins] {
      puts $out [list setup $name [get_property [get_pins $name] slack_max]]
    }
    foreach port $scan_ports {
      set path [lindex [find_timing_paths -path_delay max -from $port] 0]
      puts $out [list scan [get_full_name $port] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $out
  exit
}

if {$step ne "edit"} {
  utl::error FLW 893 "ECO_STEP is extract, measure or edit, not $step"
}

# tables of every mode and corner
set hold {}
set setup {}
set scan {}
set scan_setup {}
set outputs {}
set cell_delay {}
foreach corner $corners {
  foreach mode [concat $test_modes func] {
    set file [open [must_exist $tables/${mode}_$corner.txt]]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[llength $lines] == 0} {
      utl::error FLW 894 "empty table $tables/${mode}_$corner.txt"
    }
    foreach line $lines {
      switch [lindex $line 0] {
        hold {
          lassign $line - pin slack port
          dict set port_start $pin $port
          if {![dict exists $hold $pin $corner] || $slack < [dict get $hold $pin $corner]} {
            dict set hold $pin $corner $slack
          }
        }
        setup {
          lassign $line - pin slack
          dict set setup $pin $corner $slack
        }
        scan {
          if {$mode eq "func"} {
            lassign $line - port pin slack
            dict set scan_setup $port $corner $slack
          } else {
            lassign $line - port pin slack cells
            dict set scan $port pin $pin
            if {![dict exists $scan $port slack $corner] || $slack < [dict get $scan $port slack $corner]} {
              dict set scan $port slack $corner $slack
            }
            foreach {cell master delay} $cells {
              dict set scan $port cells $cell $corner $delay
              dict lappend cell_delay $master,$corner $delay
            }
          }
        }
        cell {
          lassign $line - master delay
          dict lappend cell_delay $master,$corner $delay
        }
        outputs {
          set slack [lindex $line 1]
          if {![dict exists $outputs $corner] || $slack < [dict get $outputs $corner]} {
            dict set outputs $corner $slack
          }
        }
        default {
          utl::error FLW 895 "unparsed line in $tables/${mode}_$corner.txt: $line"
        }
      }
    }
  }
}

# early delay of each delay cell, as measured on the scan input paths and over its instances; late is
# 1.05 / 0.95 of it
set delay_cells [need ECO_DELAY_CELLS]
foreach master $delay_cells {
  foreach corner $corners {
    if {![dict exists $cell_delay $master,$corner]} {
      utl::error FLW 896 "no $master driving one pin at $corner, so its delay is unknown"
    }
    set delays [dict get $cell_delay $master,$corner]
    dict set early $master $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}
proc late {early} { expr {$early * 1.05 / 0.95} }

# tester clock delay
set clock_master [lindex $delay_cells 0]
set clock_cells [need ECO_CLOCK_CELLS]
foreach corner $corners {
  dict set clock_delay $corner [expr {$clock_cells * [dict get $early $clock_master $corner]}]
  set left [expr {[dict get $outputs $corner] - [late [dict get $clock_delay $corner]]}]
  utl::info FLW 897 "tester clock later by [format %.1f [dict get $clock_delay $corner]] ps at $corner, output hold [format %.1f $left] ps"
  if {$clock_cells > 0 && $left < $hold_margin} {
    utl::error FLW 898 "delaying the tester clock by $clock_cells cells leaves output hold at [format %.1f $left] ps at $corner"
  }
}

# scan input hold cells to remove
set removed {}
set removed_delay {}
dict for {port data} $scan {
  set pin [dict get $data pin]
  foreach corner $corners {
    set slack [expr {[dict get $data slack $corner] + [dict get $clock_delay $corner]}]
    dict set scan_left $port $corner $slack
  }
  if {![dict exists $data cells]} continue
  set order [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {cell delays} [dict get $data cells] {
    list $cell [dict get $delays SS]
  }]]]
  foreach {cell -} $order {
    if {![string match hold* $cell]} continue
    set fits 1
    foreach corner $corners {
      if {![dict exists $data cells $cell $corner]} {
        set fits 0
        break
      }
      if {[dict get $scan_left $port $corner] - [dict get $data cells $cell $corner] < $trim_margin} {
        set fits 0
      }
    }
    if {!$fits} continue
    foreach corner $corners {
      dict set scan_left $port $corner [expr {[dict get $scan_left $port $corner] - [dict get $data cells $cell $corner]}]
      set sum [expr {[dict exists $removed_delay $pin,$corner] ? [dict get $removed_delay $pin,$corner] : 0}]
      dict set removed_delay $pin,$corner [expr {$sum + [dict get $data cells $cell $corner]}]
    }
    lappend removed $cell
  }
  set slack [dict get $scan_setup $port SS]
  set gain [expr {[dict exists $removed_delay $pin,SS] ? [late [dict get $removed_delay $pin,SS]] : 0}]
  if {$slack + $gain < $setup_margin} {
    utl::warn FLW 899 "$port keeps func setup at [format %.1f [expr {$slack + $gain}]] ps at SS"
  }
}
utl::info FLW 900 "[llength $removed] scan input hold cells to remove"

# delay cells for the test modes' hold misses left
set inserts {}
set unfixed {}
dict for {pin slacks} $hold {
  set need 0
  dict for {corner slack} $slacks {
    if {[dict get $port_start $pin]} {
      set slack [expr {$slack + [dict get $clock_delay $corner]}]
    }
    if {[dict exists $removed_delay $pin,$corner]} {
      set slack [expr {$slack - [dict get $removed_delay $pin,$corner]}]
    }
    dict set need_by $corner [expr {$hold_margin - $slack}]
    set need [expr {max($need, $hold_margin - $slack)}]
  }
  if {$need <= 0} continue

  # whole cells of the first kind, and the last one of the smallest kind that covers the rest
  set cells {}
  set covered {}
  foreach corner $corners { dict set covered $corner 0 }
  while 1 {
    set short 0
    dict for {corner slack} $slacks {
      if {[dict get $covered $corner] < [dict get $need_by $corner]} { set short 1 }
    }
    if {!$short} break
    set pick [lindex $delay_cells 0]
    foreach master [lreverse $delay_cells] {
      set enough 1
      dict for {corner slack} $slacks {
        if {[dict get $covered $corner] + [dict get $early $master $corner] < [dict get $need_by $corner]} { set enough 0 }
      }
      if {$enough} {
        set pick $master
        break
      }
    }
    lappend cells $pick
    foreach corner $corners {
      dict set covered $corner [expr {[dict get $covered $corner] + [dict get $early $pick $corner]}]
    }
  }

  set fits 1
  foreach corner $corners {
    if {![dict exists $setup $pin $corner]} {
      utl::error FLW 901 "no func setup slack for $pin at $corner"
    }
    if {[dict get $setup $pin $corner] - [late [dict get $covered $corner]] < $setup_margin} { set fits 0 }
  }
  if {$fits} {
    lappend inserts $pin $cells
  } else {
    lappend unfixed $pin
    utl::warn FLW 902 "$pin left at [format %.1f [expr {$hold_margin - $need}]] ps of hold, since its func setup slack is [format %.1f [dict get $setup $pin SS]] ps at SS"
  }
}
utl::info FLW 903 "[expr {[llength $inserts] / 2}] pins to pad, [llength $unfixed] left"

# the routed database
read_db [must_exist [need ECO_DB]]
set block [ord::get_db_block]
set db [ord::get_db]
set power [$block findNet VDD]
set ground [$block findNet VSS]

set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set_global_routing_layer_adjustment [need SIGNAL_LAYERS] 0.25
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}
set_routing_layers -clock [need CLOCK_LAYERS]
set_routing_layers -signal [need SIGNAL_LAYERS]
global_route -start_incremental

set touched {}
set added {}
set count 0

proc new_cell {master_name near input} {
  upvar block block db db power power ground ground added added count count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 904 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master hold_eco_$count]
  incr count
  [$inst findITerm A] connect $input
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# remove: the buffer's loads move to its input net
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 905 "no instance $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    utl::error FLW 906 "$name drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  dict set touched [$input getName] 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# pad: a chain of delay cells in front of the pin
foreach {name cells} $inserts {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 907 "no pin $name"
  }
  set net [$iterm getNet]
  dict set touched [$net getName] 1
  foreach master $cells {
    set inst [new_cell $master [$iterm getInst] $net]
    set net [odb::dbNet_create $block net_[$inst getName]]
    [$inst findITerm Y] connect $net
  }

  # port buffers are dont_touch, which also bars moving their input to the new net
  set owner [$iterm getInst]
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $owner setDoNotTouch $kept
}

# the tester's clock leaves later, in step with the registers that read its data
if {$clock_cells > 0} {
  set port [$block findBTerm test_shift_clock]
  set clock_net [$port getNet]
  set driver [lindex [$clock_net getITerms] 0]
  if {[llength [$clock_net getITerms]] != 1 || ![$driver isOutputSignal]} {
    utl::error FLW 908 "test_shift_clock is not a port driven by one cell alone"
  }
  dict set touched [$clock_net getName] 1
  set net [odb::dbNet_create $block net_test_shift_clock_eco]
  $driver disconnect
  $driver connect $net
  for {set index 1} {$index <= $clock_cells} {incr index} {
    set inst [new_cell $clock_master [$driver getInst] $net]
    if {$index == $clock_cells} {
      set net $clock_net
    } else {
      set net [odb::dbNet_create $block net_[$inst getName]]
    }
    [$inst findITerm Y] connect $net
  }
}
utl::info FLW 909 "[llength $removed] cells removed, [llength $added] added, [dict size $touched] nets rerouted"

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# reroute what changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc [need ECO_DRC_REPORT] -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}

filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db [need ECO_OUT]
