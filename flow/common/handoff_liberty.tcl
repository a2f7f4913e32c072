foreach name {HANDOFF_LIBERTY HANDOFF_DB HANDOFF_SPEF HANDOFF_FLOW_SDC HANDOFF_CORNER HANDOFF_LIB HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_FLOW_SDC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
set corner $::env(HANDOFF_CORNER)
set design [file rootname [file tail $::env(HANDOFF_LIB)]]
regsub "_$corner\$" $design {} design

# the driving cell at an input would count into every arc of the view
set sdc_in [open $::env(HANDOFF_FLOW_SDC)]
set sdc_file [file join $::env(HANDOFF_WORK) liberty_$corner.sdc]
set sdc_out [open $sdc_file w]
set dropped 0
foreach line [split [read $sdc_in] \n] {
  if {[string match set_driving_cell* [string trimleft $line]]} {
    incr dropped
  } else {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
puts "left out $dropped set_driving_cell lines"

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design}_$corner $::env(HANDOFF_LIB)
