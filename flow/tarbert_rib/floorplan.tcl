source [file join [file dirname [info script]] outline.tcl]

set outline [rib_outline]
set block [ord::get_db_block]

# the die follows the partition abstract
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double([$block getDbUnitsPerMicron]) }]
set die_height [expr { [$die yMax] / double([$block getDbUnitsPerMicron]) }]
if { abs($die_width - [lindex [dict get $outline die] 2]) > 0.01 || abs($die_height - [lindex [dict get $outline die] 3]) > 0.01 } {
  utl::error FLW 10 "die $die_width x $die_height does not follow the partition outline [dict get $outline die]"
}

# A macro's lower-left corner goes to x y, then by less than a track to the nearest M4 track in the
# given direction, so that its M4 pins (and a mirrored copy's) lie on the top's M4 tracks.
proc rib_place { inst x y orientation direction } {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set offset [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $offset }]
  $inst setOrient $orientation
  $inst setLocation [rib_dbu $x] [rib_dbu $y]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" } {
      set pin [$iterm getBBox]
      set center [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set shift [expr { ($offset - $center) % $pitch }]
      if { $direction == "south" && $shift > 0 } {
        set shift [expr { $shift - $pitch }]
      }
      $inst setLocation [rib_dbu $x] [expr { [rib_dbu $y] + $shift }]
      break
    }
  }
  $inst setPlacementStatus FIRM
}

# partitions in a 2x2 array around the spine
# Three copies are mirrored, which the partition is built for with its pins on M4 alone, so its master
# allows both flips whatever its abstract states.
set partition_master [rib_partition_master]
$partition_master setSymmetryX
$partition_master setSymmetryY
set partitions [rib_instances_of rib_partition]
if { [llength $partitions] != 4 } {
  utl::error FLW 11 "expected 4 partitions, found [llength $partitions]"
}
# The north copies move south onto the track grid and the south copies north, so that neither the
# channel nor an edge margin grows past its 10 um.
foreach inst $partitions {
  lassign [rib_partition_slot $outline [rib_index [$inst getName] u_partition]] x y orientation
  set direction [expr { $orientation in {R0 MY} ? "south" : "north" }]
  rib_place $inst $x $y $orientation $direction
}

# ingest FIFOs stand in the spine south of the partition ports, pins facing the axis
set fifos [rib_instances_of fakeregfile_128x64]
if { [llength $fifos] != 4 } {
  utl::error FLW 12 "expected 4 ingest FIFOs, found [llength $fifos]"
}
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width [expr { [$fifo_master getWidth] / double([$block getDbUnitsPerMicron]) }]
set fifo_height [expr { [$fifo_master getHeight] / double([$block getDbUnitsPerMicron]) }]
lassign [dict get $outline spine] spine_west spine_south spine_east

# The mirrored FIFOs stand 152 nm off the spine's west edge. Their M4 pins end 24 nm short of their own
# M4 supply bars, and routing trials with the copy flush with the edge, or 56 nm off it, left about 850
# spacing faults between pin vias and bar ends; 8 nm off it left only the sliver to the partition.
# 152 nm keeps the 8 nm position on the 36 nm and 48 nm track grids.
set mirrored_offset 0.152
foreach inst $fifos {
  set lane [rib_index [$inst getName] u_ingest_fifo]
  if { $lane < 2 } {
    set x [expr { $spine_west + $mirrored_offset }]
    set orientation MY
  } else {
    set x [expr { $spine_east - $fifo_width }]
    set orientation R0
  }
  # lanes 0 and 2 stand a track above lanes 1 and 3, since placing on track may move each north by up to one
  set y [expr { $spine_south + (1 - $lane % 2) * ($fifo_height + 0.048) }]
  rib_place $inst $x $y $orientation north
}

# keep-out for the thermal sensor: no cells, no routing below M8
lassign [dict get $outline keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [rib_dbu $keepout_x1] [rib_dbu $keepout_y1] [rib_dbu $keepout_x2] [rib_dbu $keepout_y2]
}

# rows in the lanes beside the keep-out would be too short for taps, so the whole band has none
proc rib_cut_rows { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set cut_x1 [rib_dbu $x1]
  set cut_y1 [rib_dbu $y1]
  set cut_x2 [rib_dbu $x2]
  set cut_y2 [rib_dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { ($cut_x1 - $row_x1) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr { $row_x1 + (($cut_x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ($row_x2 - $east_start) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orientation HORIZONTAL $east_sites $site_width
    }
  }
}
rib_cut_rows {*}[dict get $outline keepout_band]

source [file join [file dirname [info script]] pins.tcl]
