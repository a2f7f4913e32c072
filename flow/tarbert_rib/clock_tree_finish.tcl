source [file join [file dirname [info script]] ../common/scan_cells.tcl]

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

# the nets of the tree below a root net, through buffers alone, so none lies behind a clock gate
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

# Each FIFO clock pin, and the tester's clock gate, gets a buffer of its own beside it, fed from the
# nearest net of its own clock's register tree that drives leaf buffers. The FIFO is then clocked with
# the registers that read and write it, at the level of a leaf; fed from a leaf net it came 78 ps after
# them and took hold buffers on every input.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 875 "no cell $::env(MACRO_CLOCK_BUFFER) for the FIFO clock pins"
}
set trees [dict create]
set index 0
foreach entry $::held_clock_pins {
  lassign $entry iterm root
  if {![dict exists $trees $root]} {
    dict set trees $root [tree_nets $root]
  }
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set feed $root
  set best_distance ""
  foreach net [dict get $trees $root] {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![is_buffer [$pin getInst]]} {
        continue
      }
      lassign [centre [$pin getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set feed $net
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_held_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [input_of $buffer] connect $feed
  set net [odb::dbNet_create $block clknet_held_$index]
  $net setSigType CLOCK
  [output_of $buffer] connect $net
  $iterm connect $net
  utl::info FLW 874 [format "%s/%s clocked by %s from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets count from the registers' mean clock arrival once the tree is built, so the level's
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# tree and timing after repair, one corner at a time; the partitions' latency counts their own tree
set report [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
foreach corner $::env(CORNERS) {
  foreach command [list \
    [list report_clock_latency -scenes $corner -include_internal_latency -digits 1] \
    [list report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1] \
    [list report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1] \
    [list report_checks -path_delay max -scenes $corner -format end -digits 1] \
    [list report_checks -path_delay min -scenes $corner -format end -digits 1]] {
    tee -variable text -quiet $command
    puts $report "$corner: $text"
    puts "$corner: $text"
  }
}

# clock arrival at the partition and FIFO pins, earliest and latest over the corners
foreach pin [get_pins -of_objects [get_cells {u_partition* u_ingest_fifo*.u_ram.u_macro}] -filter "is_clock"] {
  set line [format "%-36s arrival %7.1f to %7.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  puts $report $line
  puts $line
}
foreach command {{report_tns -max -digits 1} {report_tns -min -digits 1}} {
  tee -variable text -quiet $command
  puts $report $text
  puts $text
}
close $report
