# Every endpoint that misses setup in one mode at one corner, with its startpoint and slack, for the
# violation profile by class. Inputs: PROFILE_LIBS, PROFILE_DB, PROFILE_SPEF, PROFILE_SDC, PROFILE_OUT.
foreach name {PROFILE_LIBS PROFILE_DB PROFILE_SPEF PROFILE_SDC PROFILE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(PROFILE_LIBS) $::env(PROFILE_DB) $::env(PROFILE_SPEF) $::env(PROFILE_SDC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
foreach lib $::env(PROFILE_LIBS) {
  read_liberty $lib
}
read_db $::env(PROFILE_DB)
read_spef $::env(PROFILE_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PROFILE_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(PROFILE_OUT) w]
puts $out "slack_ps\tstartpoint\tendpoint"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $out [format "%.2f\t%s\t%s" [expr {[$path slack] * 1e12}] $start $end]
  incr count
}
close $out
puts "failing endpoints: $count"
