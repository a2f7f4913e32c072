source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session, so that each view has that corner's clock-to-output
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 841 "views are written one corner a session, not for $view_corner"
}

# the driving cell at an input would count into every arc of the view
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_file $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# the routed partition with its extracted wires; the kit has one set of
# extraction rules, so every corner reads the same parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $::env(WORK_HOME)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(WORK_HOME)/$::env(DESIGN_NAME).lef
