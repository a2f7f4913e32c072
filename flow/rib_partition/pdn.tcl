# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps centred on the core, so that neither edge has a longer end
set core [[ord::get_db_block] getCoreArea]
set m5_pitch 2.16
set m6_pitch 5.4
set m5_pair [expr {2 * 0.12 + 0.072}]
set m6_pair [expr {2 * 0.288 + 0.096}]
set m5_offset [expr {fmod([ord::dbu_to_microns [$core dx]] - $m5_pair, $m5_pitch) / 2}]
set m6_offset [expr {fmod([ord::dbu_to_microns [$core dy]] - $m6_pair, $m6_pitch) / 2}]

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins
# The drop analysis of the placed partition at 57 mW (the banks' own views,
# logic toggling at 0.2 a cycle) read 0.78% with M5 straps 5.4 um apart, 0.45%
# at 2.7 um and 0.36% at 2.16 um, with M6 at 5.4 um; the rails and the M2 to
# M5 vias of the dense lane set the worst point against the 0.48% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' M4 rails join the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo 2.0
add_pdn_connect -grid banks -layers {M4 M5}
