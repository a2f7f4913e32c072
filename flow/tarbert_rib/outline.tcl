# floorplan sizes in microns
set ::rib_margin 10.0
set ::rib_spine 50.0
set ::rib_channel 10.0
set ::rib_halo 2.0
set ::rib_keepout 25.0
set ::rib_keepout_offset 20.0
set ::rib_port_band 60.0

proc rib_partition_master { } {
  set master [[ord::get_db] findMaster rib_partition]
  if { $master == "NULL" } {
    utl::error FLW 1 "no rib_partition abstract is loaded"
  }
  return $master
}

proc rib_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 5 "no site $::env(PLACE_SITE) is loaded"
}

# every size below follows from the partition's measured outline
proc rib_outline { } {
  set master [rib_partition_master]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr { [$master getWidth] / double($units) }]
  set height [expr { [$master getHeight] / double($units) }]

  set die_width [expr { 2 * $::rib_margin + 2 * $width + $::rib_spine }]
  set die_height [expr { 2 * $::rib_margin + 2 * $height + $::rib_channel }]
  set spine_west [expr { $::rib_margin + $width }]
  set spine_east [expr { $spine_west + $::rib_spine }]
  set channel_south [expr { $::rib_margin + $height }]
  set channel_north [expr { $channel_south + $::rib_channel }]
  set axis [expr { $die_width / 2 }]
  set keepout_south [expr { $die_height / 2 + $::rib_keepout_offset }]

  # the core's edges lie on the site grid just outside the margins, so that it holds the partitions
  set site [rib_site]
  set site_width [expr { [$site getWidth] / double($units) }]
  set row_height [expr { [$site getHeight] / double($units) }]
  set core_west [expr { floor($::rib_margin / $site_width + 1e-6) * $site_width }]
  set core_south [expr { floor($::rib_margin / $row_height + 1e-6) * $row_height }]
  set core_east [expr { ceil(($die_width - $::rib_margin) / $site_width - 1e-6) * $site_width }]
  set core_north [expr { ceil(($die_height - $::rib_margin) / $row_height - 1e-6) * $row_height }]

  return [dict create \
    partition_width $width \
    partition_height $height \
    die [list 0 0 $die_width $die_height] \
    core [list $core_west $core_south $core_east $core_north] \
    spine [list $spine_west $::rib_margin $spine_east [expr { $die_height - $::rib_margin }]] \
    west_channel [list $::rib_margin $channel_south $spine_west $channel_north] \
    east_channel [list $spine_east $channel_south [expr { $die_width - $::rib_margin }] $channel_north] \
    axis $axis \
    keepout [list [expr { $axis - $::rib_keepout / 2 }] $keepout_south [expr { $axis + $::rib_keepout / 2 }] [expr { $keepout_south + $::rib_keepout }]] \
    keepout_band [list $spine_west $keepout_south $spine_east [expr { $keepout_south + $::rib_keepout }]]]
}

# partition p of u_partition<p>: origin corner and orientation
proc rib_partition_slot { outline index } {
  set west $::rib_margin
  set east [lindex [dict get $outline spine] 2]
  set south $::rib_margin
  set north [lindex [dict get $outline west_channel] 3]
  switch $index {
    0 { return [list $west $north R0] }
    1 { return [list $west $south MX] }
    2 { return [list $east $north MY] }
    3 { return [list $east $south R180] }
  }
  utl::error FLW 2 "no slot for partition $index"
}

# lane number of an instance from the name of its unit, u_partition<p> or u_ingest_fifo<p>
proc rib_index { name unit } {
  if { ![regexp "^${unit}(\\d+)\\y" $name -> index] } {
    utl::error FLW 3 "$name carries no lane number after $unit"
  }
  return $index
}

proc rib_instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc rib_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}
