# one supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a strap offset that puts strap centres at position modulo pitch, counted from the core's corner
proc rib_strap_offset { position pitch corner } {
  set offset [expr { fmod($position - $corner, $pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $pitch }]
  }
  return [format %.3f $offset]
}

set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr { [$core xMin] / double($units) }]
set core_y [expr { [$core yMin] / double($units) }]

# rails on M1 and M2 and straps on M5 and M6 for the rows in the spine and channels
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5

# M7 crosses every partition's M6 straps; VDD and VSS alternate every 5 um on M7, M8 and M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10 \
  -offset [rib_strap_offset 2.5 10 $core_x]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 \
  -offset [rib_strap_offset 2.5 10 $core_y]

# bumps of each rail sit on a 50 um checkerboard, and every 20 um pad covers two M9 straps of its rail
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10 \
  -offset [rib_strap_offset 2.5 10 $core_x]

# the kit's via spacing rules need wider cut pitches from M6 to M7 and from M8 to M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions bring their grid up to M6 straps
define_pdn_grid -name partitions -macro -cells rib_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# FIFO supply pins are M4 bars under the M5 straps
define_pdn_grid -name fifos -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid fifos -layers {M4 M5}
