set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks in name order: banks 0 to 3 in the south row, 4 to 7 in the north row
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set banks [$inst getName] $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 811 "expected 8 banks, found [dict size $banks]"
}
set bank_master [[lindex [dict values $banks] 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# each row is two back-to-back pairs along the west edge; the west bank of a
# pair is mirrored so that both banks' pins face the channel between them
set channel 20.0
set pair_pitch [expr {2 * $bank_width + $channel}]
set row_bottoms [list $core_bottom [expr {$core_top - $bank_height}]]
set index 0
foreach name [lsort -dictionary [dict keys $banks]] {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set east [expr {$index % 2}]
  set x [expr {$core_left + $pair * $pair_pitch + $east * ($bank_width + $channel)}]
  set y [lindex $row_bottoms $row]
  set orientation [expr {$east ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [dict get $banks $name] setPlacementStatus LOCKED
  incr index
}

# the lane (decode, transform, CORDICs, quantize) stays on the spine side,
# east of the bank rows; other cells may share its strip
set lane_left [expr {$core_left + 2 * $pair_pitch + $::env(MACRO_ROWS_HALO_X)}]
set lane_region [odb::dbRegion_create $block lane]
$lane_region setRegionType INCLUSIVE
odb::dbBox_create $lane_region [ord::microns_to_dbu $lane_left] [$core yMin] [$core xMax] [$core yMax]
set lane_group [odb::dbGroup_create $lane_region lane]
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_lane.* [$inst getName]]} {
    $lane_group addInst $inst
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set lane_strip [expr {([ord::dbu_to_microns [$core xMax]] - $lane_left) * ($core_top - $core_bottom)}]
utl::info FLW 814 [format "lane cells %.0f um2 in a strip of %.0f um2" $lane_area $lane_strip]

# ports on M4 in the 60 um of the east edge nearest the south-east corner, by
# function from the corner northwards: the crossbar and frame control lie at
# the die centre, the FIFOs below them, the status and test ports further off
set pin_groups {
  {clk rst_n}
  {test_mode test_scan_en}
  {pout_*}
  {pin0_*}
  {pin1_*}
  {pin2_*}
  {pin3_*}
  {frame_*}
  {word_*}
  {beat_*}
  {count_*}
  {test_scan_in* test_scan_out*}
}
set pin_band 60.0
set corner_clearance 1.0
set group_gap_tracks 4

set ordered {}
set placed [dict create]
foreach patterns $pin_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend group $name
        dict set placed $name 1
      }
    }
  }
  lappend ordered [lsort -dictionary $group]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 812 "port [$bterm getName] belongs to no pin group"
  }
}

# every pin on a track, at the widest step of up to 4 tracks that fits the band
set m4 [[ord::get_db_tech] findLayer M4]
set tracks [lsort -integer [[$block findTrackGrid $m4] getGridY]]
set die [$block getDieArea]
set first [lsearch -bisect -integer $tracks [expr {[$die yMin] + [ord::microns_to_dbu $corner_clearance]}]]
incr first
set last [lsearch -bisect -integer $tracks [expr {[$die yMin] + [ord::microns_to_dbu $pin_band]}]]
set pin_count [dict size $placed]
set gaps [expr {([llength $ordered] - 1) * $group_gap_tracks}]
set step [expr {min(4, ($last - $first - $gaps) / $pin_count)}]
if {$step < 2} {
  utl::error FLW 813 "$pin_count ports do not fit in $pin_band um at two tracks apart"
}
set die_right [ord::dbu_to_microns [$die xMax]]
set track $first
foreach group $ordered {
  foreach name $group {
    set y [ord::dbu_to_microns [lindex $tracks $track]]
    place_pin -pin_name $name -layer M4 -location [list $die_right $y] -force_to_die_boundary
    incr track $step
  }
  incr track $group_gap_tracks
}
