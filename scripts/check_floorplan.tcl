# level, placed database and the level's flow settings
set level $::env(CHECK_LEVEL)
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/$level/config.mk"}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc centre_x {box} {
  return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}

proc centre_y {box} {
  return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# targets of each level from the specification
if {$level eq "tarbert_rib"} {
  set top_layer M7
  set chain_count 4
} elseif {$level eq "rib_partition"} {
  set top_layer M6
  set chain_count 8
} else {
  error "CHECK_LEVEL is rib_partition or tarbert_rib, not $level"
}
set margin 10.0
set spine 50.0
set channel 10.0
set keepout 25.0
set keepout_offset 20.0
set port_band 60.0
set partition_utilization 54.0
set utilization_tolerance 2.0

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# flow settings
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
foreach {name wanted} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $top_layer] {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  check "setting/$name" [expr {$value eq $wanted}] "$value (wanted $wanted)"
}

# routing layers: no pin above the level's top layer; sign-off holds the routed wires to it
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
check "layers/$top_layer" [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "pins above $top_layer: [lrange [lsort -unique $high] 0 4]" : "no pin above $top_layer"}]

# utilization: standard cells, taps and macros over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "rib_partition"} {
  check utilization [expr {$utilization <= $partition_utilization + $utilization_tolerance}] \
    [format "%.1f%% of the core (target %.0f%% at routing)" $utilization $partition_utilization]
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set row_utilization [expr {100.0 * $cell_area / $row_area}]
  check utilization [expr {$row_utilization <= 70.0}] \
    [format "cells fill %.1f%% of the rows (at most 70), %.1f%% of the core with the partitions and FIFOs" $row_utilization $utilization]
}

# scan chains: from each scan input through the scan flops to its scan output
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[follow [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match test_scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$source findITerm A]
    } else {
      return [$source getName]
    }
  }
  return "unknown"
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
set mixed {}
set latch_count 0
set misplaced_latches {}
set expected_roots [expr {$level eq "tarbert_rib" ? {u_core_clock_mux.u_mux u_ingest_clock_mux.u_mux} : {clk}}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "test_scan_in\[$chain\]"]
  set length 0
  set ended 0
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  set previous_root ""
  set latch ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next [follow $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended [expr {[$object getName] eq "test_scan_out\[$chain\]"}]
      break
    }

    # a lockup latch stands exactly where the chain changes clock tree
    if {$kind eq "latch"} {
      if {$latch ne ""} {
        lappend misplaced_latches "[$object getName] after [$latch getName]"
      }
      set latch $object
      incr latch_count
      set net [[$object findITerm Q] getNet]
      continue
    }
    set root [clock_root $object]
    if {$previous_root ne "" && ($root ne $previous_root) != ($latch ne "")} {
      lappend misplaced_latches [expr {$latch eq "" ? "no latch before [$object getName]" : "[$latch getName] within one tree"}]
    }
    set previous_root $root
    set latch ""

    dict incr scan_flops [$object getName]
    incr length
    if {$root ni $expected_roots} {
      lappend mixed "[$object getName] on $root"
    }
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} {
    lappend broken $chain
  }
  lappend lengths $length
}
check chains/count [expr {[llength $broken] == 0}] \
  [expr {[llength $broken] ? "chains [join $broken { }] do not run from test_scan_in to test_scan_out" : "$chain_count chains run from test_scan_in to test_scan_out"}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check chains/balance [expr {$longest - $shortest <= max(2, 0.01 * $longest)}] "lengths [join $lengths { }]"
set outside [dict keys [dict filter $scan_flops value 0]]
set twice [dict keys [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
check chains/coverage [expr {[llength $outside] == 0 && [llength $twice] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $outside] in no chain, [llength $twice] in more than one"
check chains/phase [expr {[llength $mixed] == 0}] \
  [expr {[llength $mixed] ? "flops off the shift phase: [lrange $mixed 0 3]" : "every chained flop is clocked from [join $expected_roots { or }]"}]
check chains/lockup [expr {[llength $misplaced_latches] == 0}] \
  [expr {[llength $misplaced_latches] ? "[lrange $misplaced_latches 0 3]" : "$latch_count lockup latches, one at each change of clock tree"}]

# partition: banks unrotated, every port on M4 in the 60 um of the east edge nearest the south-east corner
if {$level eq "rib_partition"} {
  set turned {}
  foreach inst [instances_of fakeram_256x64] {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  check macros/orientation [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "turned: $turned" : "[llength [instances_of fakeram_256x64]] banks unrotated"}]

  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set layers [lsort -unique [lmap bpin [$bterm getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne "M4" || ![near [um [$box xMax]] $die_width 0.001] || [um [$box yMax]] > $port_band} {
      lappend misplaced [$bterm getName]
    }
  }
  check pins/side [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] ports off the band, such as [lrange $misplaced 0 4]" : "every port on M4 at the east edge below $port_band um"}]
}

# top: outline, partitions, FIFOs, keep-out and pin bands
if {$level eq "tarbert_rib"} {
  set partitions [instances_of rib_partition]
  check partitions/count [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set slots {0 {west north R0} 1 {west south MX} 2 {east north MY} 3 {east south R180}}
  set wrong {}
  set boxes [dict create]
  foreach inst $partitions {
    regexp {^u_partition(\d+)$} [$inst getName] -> index
    lassign [dict get $slots $index] column row orientation
    set box [$inst getBBox]
    dict set boxes $index $box
    set x_ok [expr {$column eq "west" ? [near [um [$box xMin]] $margin 0.1] : [near [um [$box xMax]] [expr {$die_width - $margin}] 0.1]}]
    set y_ok [expr {$row eq "south" ? [near [um [$box yMin]] $margin 0.1] : [near [um [$box yMax]] [expr {$die_height - $margin}] 0.1]}]
    if {[$inst getOrient] ne $orientation || !$x_ok || !$y_ok} {
      lappend wrong "[$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
    }
  }
  check partitions/slots [expr {[llength $wrong] == 0 && [dict size $boxes] == 4}] \
    [expr {[llength $wrong] ? "out of slot: $wrong" : "P0 NW R0, P1 SW MX, P2 NE MY, P3 SE R180, 10 um from the edges"}]

  set spine_west [um [[dict get $boxes 0] xMax]]
  set spine_east [um [[dict get $boxes 2] xMin]]
  set channel_south [um [[dict get $boxes 1] yMax]]
  set channel_north [um [[dict get $boxes 0] yMin]]
  check partitions/spine [near [expr {$spine_east - $spine_west}] $spine 0.1] [format "spine %.3f um wide" [expr {$spine_east - $spine_west}]]

  # The channel may lose at most one M4 track to placing the copies on the track grid, and never grows past 10 um.
  set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  set channel_height [expr {$channel_north - $channel_south}]
  set channel_floor [expr {$channel - [um $pitch]}]
  check partitions/channel [expr {$channel_height <= $channel + 1e-6 && $channel_height >= $channel_floor - 1e-6}] \
    [format "channel %.3f um high (%.3f to %.3f um)" $channel_height $channel_floor $channel]

  # mirrored copies must put their M4 pins on the top's M4 tracks
  set off_track {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $offset) % $pitch != 0} {
          lappend off_track [$iterm getName]
        }
      }
    }
  }
  check partitions/tracks [expr {[llength $off_track] == 0}] \
    [expr {[llength $off_track] ? "[llength $off_track] pins off the M4 tracks, such as [lrange $off_track 0 2]" : "every partition pin on an M4 track"}]

  # FIFOs in the spine south of the partition ports, pins facing the spine axis
  set axis [expr {$die_width / 2}]
  set port_floor [expr {$channel_south - $port_band}]
  set wrong {}
  foreach inst [instances_of fakeregfile_128x64] {
    set box [$inst getBBox]
    set pin_box ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        break
      }
    }
    set pin_side [expr {[centre_x $pin_box] < [centre_x $box] ? "west" : "east"}]
    set facing [expr {[centre_x $box] < $axis ? "east" : "west"}]
    if {[um [$box xMin]] < $spine_west - 0.001 || [um [$box xMax]] > $spine_east + 0.001 || [um [$box yMax]] > $port_floor || $pin_side ne $facing} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  check fifos/place [expr {[llength $wrong] == 0 && [llength [instances_of fakeregfile_128x64]] == 4}] \
    [expr {[llength $wrong] ? "misplaced: $wrong" : "4 FIFOs in the spine below the port bands, pins facing the axis"}]

  # keep-out: 25 x 25 um on the spine axis, south edge 20 um north of the die centre
  set keepout_x1 [expr {$axis - $keepout / 2}]
  set keepout_x2 [expr {$axis + $keepout / 2}]
  set keepout_y1 [expr {$die_height / 2 + $keepout_offset}]
  set keepout_y2 [expr {$keepout_y1 + $keepout}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $keepout_x1 + 0.001 && [um [$box xMax]] >= $keepout_x2 - 0.001 && [um [$box yMin]] <= $keepout_y1 + 0.001 && [um [$box yMax]] >= $keepout_y2 - 0.001} {
      set covered 1
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
      lappend inside [$inst getName]
    }
  }
  check keepout/cells [expr {$covered && [llength $inside] == 0}] \
    [expr {!$covered ? "no placement blockage covers the keep-out" : [llength $inside] ? "[llength $inside] cells inside, such as [lrange $inside 0 2]" : "placement blockage, no cells"}]

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $keepout_x1 + 0.001 && [um [$box xMax]] >= $keepout_x2 - 0.001 && [um [$box yMin]] <= $keepout_y1 + 0.001 && [um [$box yMax]] >= $keepout_y2 - 0.001} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer_name ni $blocked} {
      lappend open $layer_name
    }
  }
  check keepout/routing [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "no routing blockage on [join $open { }]" : "routing blockages on M1 to M7"}]

  # rows only inside the 10 um margins, and none in the keep-out band across the spine
  set stray {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $margin - 0.3 || [um [$box xMax]] > $die_width - $margin + 0.3 || [um [$box yMin]] < $margin - 0.3 || [um [$box yMax]] > $die_height - $margin + 0.3 || [overlaps $box $spine_west $keepout_y1 $spine_east $keepout_y2]} {
      lappend stray [$row getName]
    }
  }
  check rows [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? "[llength $stray] rows in the margins or keep-out lanes, such as [lrange $stray 0 2]" : "no rows in the margins, the keep-out or its lanes"}]

  # pin bands: ingest west and readout east, centred on the channels; the rest south under the spine
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[regexp {^(ingest|clk_ingest|rst_ingest_n)} $name]} {
      set wanted west
    } elseif {[string match readout* $name]} {
      set wanted east
    } else {
      set wanted south
    }
    set edge [expr {[um [$box xMin]] <= 0.001 ? "west" : [um [$box xMax]] >= $die_width - 0.001 ? "east" : [um [$box yMin]] <= 0.001 ? "south" : "north"}]
    if {$edge ne $wanted || ($wanted eq "south" && ([centre_x $box] < $spine_west || [centre_x $box] > $spine_east))} {
      dict lappend sides wrong $name
    }
    dict lappend sides $wanted [centre_y $box]
  }
  check pins/sides [expr {![dict exists $sides wrong]}] \
    [expr {[dict exists $sides wrong] ? "[llength [dict get $sides wrong]] ports off their edge, such as [lrange [dict get $sides wrong] 0 4]" : "ingest west, readout east, test, status and clocks south under the spine"}]
  set channel_centre [expr {($channel_south + $channel_north) / 2}]
  foreach side {west east} {
    set ys [dict get $sides $side]
    set centre [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    check pins/$side [near $centre $channel_centre 1.0] [format "band centred at %.2f um, channel at %.2f um" $centre $channel_centre]
  }

  # ingest0 northmost, and every bus in bit order
  set order_faults {}
  set previous_floor ""
  foreach lane {0 1 2 3} {
    set ys {}
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string match ingest${lane}_* [$bterm getName]]} {
        lappend ys [centre_y [$bterm getBBox]]
      }
      if {[regexp "^ingest${lane}_tdata\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [centre_y [$bterm getBBox]]]
      }
    }
    if {$previous_floor ne "" && [tcl::mathfunc::max {*}$ys] >= $previous_floor} {
      lappend order_faults "ingest$lane above ingest[expr {$lane - 1}]"
    }
    set previous_floor [tcl::mathfunc::min {*}$ys]
    set heights [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
    if {$heights ne [lsort -real -decreasing $heights]} {
      lappend order_faults "ingest${lane}_tdata out of bit order"
    }
  }
  check pins/order [expr {[llength $order_faults] == 0}] \
    [expr {[llength $order_faults] ? [join $order_faults {, }] : "ingest0 northmost, each bus in bit order"}]

  # bumps: sign-off's sources are the current die's bump sites, each on M9 straps of its own rail
  set handle [open signoff/common/tarbert_rib.toml]
  set text [read $handle]
  close $handle
  set listed [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    if {[regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
      dict set listed $net [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $body]
    }
  }
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          dict lappend straps $net [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
        }
      }
    }
  }
  set faults {}
  set sites 0
  set row 0
  for {set y 25.0} {$y + 10.0 <= $die_height} {set y [expr {$y + 50.0}]} {
    set column 0
    for {set x 25.0} {$x + 10.0 <= $die_width} {set x [expr {$x + 50.0}]} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      set own 0
      foreach {- px py} [dict get $listed $net] {
        if {abs($px - $x) <= 10.0 && abs($py - $y) <= 10.0} {
          incr own
        }
      }
      foreach {- px py} [dict get $listed $other] {
        if {abs($px - $x) <= 10.0 && abs($py - $y) <= 10.0} {
          lappend faults "$other point under the $net bump at $x $y"
        }
      }
      if {$own == 0} {
        lappend faults "no $net point under the bump at $x $y"
      }
      incr sites
      incr column
    }
    incr row
  }
  foreach net {VDD VSS} {
    foreach {- px py} [dict get $listed $net] {
      set on 0
      foreach strap [dict get $straps $net] {
        lassign $strap x1 y1 x2 y2
        if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
          set on 1
        }
      }
      if {!$on} {
        lappend faults "$net point $px $py is on no M9 strap of $net"
      }
    }
  }
  check bumps [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 2]" : "$sites bump sites, every source on an M9 strap of its rail"}]
}

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
