foreach name {MEASURE_LEVEL MEASURE_LEFS MEASURE_LIBS MEASURE_DEF MEASURE_SDC MEASURE_SHIFT_PERIOD MEASURE_SUPPLY
  MEASURE_SCALE MEASURE_MACRO_MW MEASURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set inputs [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) $::env(MEASURE_DEF) $::env(MEASURE_SDC)]
foreach name {MEASURE_SPEF MEASURE_BLOCK_POWER MEASURE_BUMP_SCRIPT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
file mkdir $::env(MEASURE_OUT)
set report [open $::env(MEASURE_OUT)/ir.txt w]
set supply $::env(MEASURE_SUPPLY)
set scale $::env(MEASURE_SCALE)

# layout, the typical corner's libraries with the memories' power views, the shift mode's clocks
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(MEASURE_DEF)
read_sdc $::env(MEASURE_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# Sheet resistance is the platform's wire resistance per micron times the layer's width, since the
# technology LEF states none. M8 and M9 have no figure in the platform and take M7's.
set platform_rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $platform_rc]
close $platform_rc
set ohms {}
foreach {-> layer kilohms} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  dict set ohms $layer [expr {$kilohms * 1000 * $width}]
}
foreach {-> layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
  dict set ohms $layer [expr {$kilohms * 1000}]
}
if {[dict size $ohms] != 15} {
  error "read [dict size $ohms] layer resistances from the platform's setRC.tcl, expected M1 to M7 and V1 to V8"
}
foreach layer {M8 M9} {
  dict set ohms $layer [dict get $ohms M7]
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Shift: half the flops toggle each shift cycle, functional inputs hold still, scan data toggles like the flops.
# The rate is given as a density per picosecond, since a phase clock has no period until timing is updated.
set toggles [expr {0.5 / $::env(MEASURE_SHIFT_PERIOD)}]
set_power_activity -input -density 0.0
set_power_activity -input_ports [get_ports test_scan_in*] -density $toggles -duty 0.5
set_power_activity -pins [all_registers -output_pins] -density $toggles -duty 0.5
report_power > $::env(MEASURE_OUT)/power.txt

# each instance at the scaled power; an idle memory adds its figure to its view's, a partition draws its own run's power
set macro_mw $::env(MEASURE_MACRO_MW)
set block_power {}
if {[info exists ::env(MEASURE_BLOCK_POWER)] && $::env(MEASURE_BLOCK_POWER) ne ""} {
  set stream [open $::env(MEASURE_BLOCK_POWER)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^power (\S+) ([0-9.eE+-]+)$} $line -> master watts]} {
      dict set block_power $master $watts
    }
  }
  close $stream
}
set scene [sta::cmd_scene]
set total 0.0
set unscaled 0.0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
  }
  if {[[$db_inst getMaster] isBlock] && [get_property $inst ref_name] eq "rib_partition"} {
    if {![dict exists $block_power $master]} {
      error "no shift power given for the hardened block $master"
    }
    set watts [dict get $block_power $master]
  }
  set unscaled [expr {$unscaled + $watts}]
  set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$scale * $watts}]
  set total [expr {$total + $scale * $watts}]
}
puts $report "level $::env(MEASURE_LEVEL) parasitics $parasitics supply $supply scale $scale"
puts $report [format "power %s %.6e" $::env(MEASURE_LEVEL) $unscaled]
puts $report [format "scaled_power %.6e" $total]
puts $report "resistances $ohms"

# sources: the bumps' points on M9 as the floorplan places them for this die, or else the block's own supply pins
set sources "the block's supply pins"
if {[info exists ::env(MEASURE_BUMP_SCRIPT)] && $::env(MEASURE_BUMP_SCRIPT) ne ""} {
  set die [$block getDieArea]
  set bump_text [exec tclsh $::env(MEASURE_BUMP_SCRIPT) [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set sources "bump points of $::env(MEASURE_BUMP_SCRIPT)"
}
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set options {}
  if {[info exists bump_text]} {
    set start [string first "sources.$net = \[" $bump_text]
    set end [string first "\n\]" $bump_text $start]
    if {$start < 0 || $end < 0} {
      error "no source list for $net from $::env(MEASURE_BUMP_SCRIPT)"
    }
    set vsrc [open $::env(MEASURE_OUT)/$net.vsrc w]
    set count 0
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $bump_text $start $end]] {
      puts $vsrc "$x, $y, 1.0, $volts"
      incr count
    }
    close $vsrc
    if {$count == 0} {
      error "no M9 point for $net from $::env(MEASURE_BUMP_SCRIPT)"
    }
    lappend options -vsrc $::env(MEASURE_OUT)/$net.vsrc
    puts $report "sources $net $count points"
  }
  set voltage_file $::env(MEASURE_OUT)/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file {*}$options

  # the worst instance pin of the net
  set stream [open $voltage_file]
  gets $stream heading
  if {$heading ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected heading in $voltage_file: $heading"
  }
  set worst -1.0
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "unparsed line in $voltage_file: $line"
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place "$instance $x $y"
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "no voltages in $voltage_file"
  }
  puts $report [format "drop %s %.3f mV %.4f %% at %s" $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $place]
}
puts $report "sources: $sources"
puts $report "end ir"
close $report
