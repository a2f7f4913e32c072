source [file join [file dirname [info script]] outline.tcl]

# ports of a bus in ascending bit order, or a single port
proc rib_bus { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] != "NULL" } {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> bit] } {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if { $bits == {} } {
    utl::error FLW 20 "no port $name"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# a band of pins on one edge, in list order from north to south or from west to east
proc rib_pin_band { edge layer names center pitch } {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set first [expr { $center - $pitch * ([llength $names] - 1) / 2.0 }]
  set last [expr { $center + $pitch * ([llength $names] - 1) / 2.0 }]
  set step 0
  foreach name $names {
    switch $edge {
      west { set location [list 0 [expr { $last - $step * $pitch }]] }
      east { set location [list [expr { [$die xMax] / double($units) }] [expr { $last - $step * $pitch }]] }
      south { set location [list [expr { $first + $step * $pitch }] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr step
  }
}

set outline [rib_outline]
set horizontal_pitch [expr { 2 * 0.048 }]
set vertical_pitch [expr { 4 * 0.048 }]

# ingest on the west edge, centred on the west channel, lane 0 northmost and each bus in bit order
set west {}
foreach lane {0 1 2 3} {
  if { $lane == 2 } {
    lappend west clk_ingest rst_ingest_n
  }
  foreach port {tvalid tready tlast} {
    lappend west ingest${lane}_$port
  }
  lappend west {*}[rib_bus ingest${lane}_tdata]
}
lassign [dict get $outline west_channel] - channel_south - channel_north
rib_pin_band west M4 $west [expr { ($channel_south + $channel_north) / 2 }] $horizontal_pitch

# readout on the east edge, centred on the east channel
set east [list readout_tvalid readout_tready readout_tlast {*}[rib_bus readout_tdata]]
rib_pin_band east M4 $east [expr { ($channel_south + $channel_north) / 2 }] $horizontal_pitch

# test, status and clock pins on the south edge under the spine, each partition's chains on its own side
proc rib_scan_ports { first last } {
  set names {}
  foreach direction {in out} {
    set bus [rib_bus test_scan_$direction]
    lappend names {*}[lrange $bus $first $last]
  }
  return $names
}
set status_count [rib_bus status_count]
set south [list \
  {*}[rib_scan_ports 4 19] \
  {*}[rib_bus status_select] \
  {*}[lrange $status_count 0 7] \
  rst_core_n clk_core clk_test test_shift_clock test_mode test_scan_en \
  {*}[rib_scan_ports 0 3] \
  {*}[lrange $status_count 8 15] \
  {*}[rib_scan_ports 20 35]]
rib_pin_band south M5 $south [dict get $outline axis] $vertical_pitch

# every port must have been placed by a band above
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 21 "port [$bterm getName] is in no pin band"
  }
}
