lassign $argv top threads sdc netlist reports
set rtl_files [lrange $argv 5 end]
file mkdir $reports

# cell libraries first, macro views last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(LIBERTY)
set_thread_count $threads

# registers as written, for the sign-off rtl check and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# optimised across module borders, but every cell named after its module, so
# that the floorplan can group cells and timing reports name the RTL
set_keep_hierarchy -all -across

# sources and constraints
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# the inner stages guide the equivalence checker and leave the netlist as it is
synthesize -stages $reports/stages

# reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_cell_usage -flat > $reports/cells.txt
write_netlist -flat -paths $netlist

# summary: cells, threshold shares, and the worst path of the layout estimate
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
set areas [dict create RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0]
set cells [get_cells *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_R { set flavour RVT }
    *_ASAP7_75t_L { set flavour LVT }
    *_ASAP7_75t_SL { set flavour SLVT }
    default { set flavour other }
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [get_property $cell area]}]
}
set estimate_file [open $reports/estimate.txt]
set depth 0
set worst_path ""
foreach line [split [read $estimate_file] \n] {
  if {[regexp {^Path from (\S+) to (\S+):.* slack (\S+)} $line -> from to slack]} {
    if {$worst_path ne ""} {
      break
    }
    set worst_path "$from $to $slack"
  } elseif {$worst_path ne "" && [regexp {^\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9]+\s+\S+} $line]} {
    incr depth
  }
}
close $estimate_file

set summary [open $reports/summary.txt w]
puts $summary "top $top"
puts $summary "cells [llength $cells]"
dict for {flavour count} $counts {
  puts $summary "cells_$flavour $count"
}
puts $summary "area_cells_um2 [format %.1f [expr {[dict get $areas RVT] + [dict get $areas LVT] + [dict get $areas SLVT]}]]"
puts $summary "area_other_um2 [format %.1f [dict get $areas other]]"
puts $summary "slvt_share [format %.3f [expr {double([dict get $counts SLVT]) / max(1, [llength $cells] - [dict get $counts other])}]]"
puts $summary "worst_path $worst_path"
puts $summary "worst_path_cells $depth"
close $summary
