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

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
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

# mean clock arrival at the registers and at the inputs of the cells that
# drive them, buffers and clock gates alike
set block [ord::get_db_block]
set leaf_drivers [dict create]
set register_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      lappend register_arrivals [arrival $iterm]
      set driver [driver_of [$iterm getNet]]
      if {$driver ne ""} {
        dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
}
set leaf_arrivals {}
foreach inst [dict values $leaf_drivers] {
  if {[is_clock_gate $inst]} {
    lappend leaf_arrivals [arrival [$inst findITerm CLK]]
  } else {
    lappend leaf_arrivals [arrival [input_of $inst]]
  }
}
set leaf_level [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
set register_level [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set bank_feed_level [expr {2 * $leaf_level - $register_level}]
utl::info FLW 863 [format "registers clocked at %.1f ps and their %d leaf drivers at %.1f ps on average" \
  $register_level [llength $leaf_arrivals] $leaf_level]

# Each bank gets a buffer of the leaves' size, fed from the nearest ungated
# net whose loads are clocked within 10 ps of one stage above the leaf
# drivers, and placed half way between those loads and the bank, so that the
# wire to a far bank is shared between the buffer and the tree above. The
# bank is then clocked with the leaf drivers, one stage ahead of its
# registers: its inputs need some 50 ps of hold at every corner, and its read
# path has far more setup slack than its inputs.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 866 "no cell $::env(MACRO_CLOCK_BUFFER) for the banks' clock buffers"
}
set trees [dict create]
foreach entry $::macro_clock_pins {
  set root [lindex $entry 1]
  if {![dict exists $trees $root]} {
    set candidates {}
    foreach net [tree_nets $root] {
      set loads [lsearch -all -inline -not [$net getITerms] [driver_of $net]]
      if {[llength $loads]} {
        lappend candidates [list $net [expr {abs([arrival [lindex $loads 0]] - $bank_feed_level)}] $loads]
      }
    }
    dict set trees $root $candidates
  }
}
set tolerance 10.0
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set feed ""
  set best ""
  foreach candidate [dict get $trees $root] {
    lassign $candidate net offset loads
    set distance ""
    foreach pin $loads {
      lassign [centre [$pin getBBox]] x y
      set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set nearest [list $x $y]
      }
    }
    set score [expr {$offset <= $tolerance ? $distance : 1e12 + $offset}]
    if {$best eq "" || $score < $best} {
      set best $score
      set feed $net
      set feed_offset $offset
      set feed_distance $distance
      set feed_point $nearest
    }
  }
  if {$feed eq ""} {
    utl::error FLW 867 "no ungated clock net to feed [[$iterm getInst] getName] from"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  lassign $feed_point feed_x feed_y
  $buffer setLocation [expr {($feed_x + $pin_x) / 2}] [expr {($feed_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [input_of $buffer] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [output_of $buffer] connect $net
  $iterm connect $net
  utl::info FLW 862 [format "%s clocked by %s from %s, %.1f um away, %.1f ps off the level sought" \
    [[$iterm getInst] getName] [$buffer getName] [$feed getName] [ord::dbu_to_microns $feed_distance] $feed_offset]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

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
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set text [format "%s/clk at %.1f ps" [[$iterm getInst] getName] [arrival $iterm]]
  puts $report $text
  puts $text
}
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
