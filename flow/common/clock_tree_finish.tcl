source [file join [file dirname [info script]] scan_cells.tcl]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the nets of the tree below a clock net, through its buffers alone, so none
# lies behind a clock gate
proc tree_nets {root} {
  set found [list $root]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend found [[output_of [$iterm getInst]] getNet]
      }
    }
  }
  return $found
}

# each bank gets a buffer of its own beside its clock pin, fed from the net of
# its clock's tree that passes nearest, such as that of a clock gate in the
# bank's pipeline, so that it is clocked with the registers around it and its
# pin sees a sharp edge
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set trees [dict create]
foreach entry $::macro_clock_pins {
  set root [lindex $entry 1]
  if {![dict exists $trees $root]} {
    dict set trees $root [tree_nets $root]
  }
}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set feed $root
  set best_distance ""
  foreach net [dict get $trees $root] {
    foreach pin [$net getITerms] {
      lassign [centre [$pin getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set feed $net
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [input_of $buffer] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [output_of $buffer] connect $net
  $iterm connect $net
  utl::info FLW 862 [format "%s clocked by %s from %s, %.1f um away" [[$iterm getInst] getName] [$buffer getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# port budgets count from the registers' mean clock arrival once the tree is
# built, so the level's constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# tree and timing after repair, one corner at a time
set report [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
foreach corner $::env(CORNERS) {
  foreach command [list \
    [list report_clock_latency -scenes $corner -digits 1] \
    [list report_clock_skew -setup -scenes $corner -digits 1] \
    [list report_clock_skew -hold -scenes $corner -digits 1] \
    [list report_checks -path_delay max -scenes $corner -format end -digits 1] \
    [list report_checks -path_delay min -scenes $corner -format end -digits 1]] {
    tee -variable text -quiet $command
    puts $report "$corner: $text"
    puts "$corner: $text"
  }
}
foreach command {{report_tns -max -digits 1} {report_tns -min -digits 1}} {
  tee -variable text -quiet $command
  puts $report $text
  puts $text
}
close $report
