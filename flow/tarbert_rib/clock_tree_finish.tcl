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

source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# register clock pins below a root net, through buffers, gates and clock gates, by register name
proc tree_sinks {root} {
  set sinks [dict create]
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        dict set sinks [$inst getName] $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  dict for {name iterm} $sinks {
    set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [dict size $sinks]}]
}

proc root_net {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 920 "no clock mux $mux_name"
  }
  return [[output_of $mux] getNet]
}

# The clk_core and clk_ingest trees are built apart, and in the test modes both carry phase 0, so the
# ingest tree is delayed at its root until the mean arrivals at their registers meet, read in shift at
# the slow corner. Without this it came about 100 ps early, and its scan links and synchronizers into
# clk_core registers missed hold by as much. The core tree stays as built, since the partitions' clock
# pins are balanced against it.
set_mode shift
set tree_roots [dict create core u_core_clock_mux.u_mux ingest u_ingest_clock_mux.u_mux]
dict for {tree mux_name} $tree_roots {
  dict set tree_sinks $tree [tree_sinks [root_net $mux_name]]
  dict set tree_mean $tree [mean_arrival [dict get $tree_sinks $tree]]
  utl::info FLW 921 [format "%s tree: %d registers, mean clock arrival %.1f ps in shift" $tree \
    [dict size [dict get $tree_sinks $tree]] [dict get $tree_mean $tree]]
}
set ingest_mux [$block findInst [dict get $tree_roots ingest]]
set step_delay 0.0
set added 0
while {[dict get $tree_mean core] - [dict get $tree_mean ingest] > $step_delay / 2} {
  if {$added == $::env(TREE_BALANCE_CELLS)} {
    utl::error FLW 922 [format "%d cells at the ingest tree's root leave it %.1f ps early" $added \
      [expr {[dict get $tree_mean core] - [dict get $tree_mean ingest]}]]
  }
  lassign [$ingest_mux getLocation] x y
  insert_buffer -net [get_nets [[root_net [dict get $tree_roots ingest]] getName]] -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_balance -net_name clknet_balance
  incr added
  estimate_parasitics -placement
  set before [dict get $tree_mean ingest]
  dict set tree_mean ingest [mean_arrival [dict get $tree_sinks ingest]]
  set step_delay [expr {[dict get $tree_mean ingest] - $before}]
}
utl::info FLW 923 [format "%d cells at the ingest tree's root; mean arrivals %.1f ps (core) and %.1f ps (ingest)" \
  $added [dict get $tree_mean core] [dict get $tree_mean ingest]]

# The tester's clock leaves through a clock buffer sized for the port's load and held from repair, and
# its gate's feed is chosen from the core tree so that the port's clock arrives with phase 0 at the
# registers.
set gate [$block findInst $::env(TESTER_CLOCK_GATE)]
set port_net [[$block findBTerm test_shift_clock] getNet]
set port_driver [driver_of $port_net]
set port_buffer [$port_driver getInst]
set gate_output [output_of $gate]
if {[llength [$port_net getITerms]] != 1 || ![is_buffer $port_buffer] || [[input_of $port_buffer] getNet] ne [$gate_output getNet]} {
  utl::error FLW 924 "test_shift_clock is not driven by one buffer behind [$gate getName]"
}
set port_pin [sta::db_to_sta_pin $port_driver]
foreach master_name $::env(TESTER_CLOCK_BUFFERS) {
  $port_buffer swapMaster [[ord::get_db] findMaster $master_name]
  estimate_parasitics -placement
  if {[get_property $port_pin slew_max_rise] <= $::env(CLOCK_SINK_SLEW)} {
    break
  }
}
set held_buffer [[driver_of [[input_of $gate] getNet]] getInst]
set feed_pin [input_of $held_buffer]
set chain_delay [expr {[get_property $port_pin arrival_max_rise] - [get_property [sta::db_to_sta_pin [driver_of [$feed_pin getNet]]] arrival_max_rise]}]
set target [expr {[dict get $tree_mean core] - $chain_delay}]
lassign [centre [$feed_pin getBBox]] gate_x gate_y
set best ""
foreach net [tree_nets [root_net [dict get $tree_roots core]]] {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set near 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= [ord::microns_to_dbu $::env(TESTER_CLOCK_REACH)]} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  set gap [expr {abs([get_property [sta::db_to_sta_pin $driver] arrival_max_rise] - $target)}]
  if {$best eq "" || $gap < $best_gap} {
    set best $net
    set best_gap $gap
  }
}
if {$best eq ""} {
  utl::error FLW 925 "no net of the core tree within $::env(TESTER_CLOCK_REACH) um of [$held_buffer getName]"
}
$feed_pin disconnect
$feed_pin connect $best
estimate_parasitics -placement
set_dont_touch [list [get_cells [$gate getName]] [get_cells [$port_buffer getName]] [get_cells [$held_buffer getName]]]
set_dont_touch [list [get_nets [$port_net getName]] [get_nets [[$gate_output getNet] getName]] [get_nets [[input_of $gate] getNet]]]
utl::info FLW 926 [format "test_shift_clock leaves through %s fed from %s: %.1f ps in shift, registers %.1f ps" \
  [[$port_buffer getMaster] getName] [$best getName] [get_property $port_pin arrival_max_rise] [dict get $tree_mean core]]

source [file join [file dirname [info script]] scan_reorder.tcl]
set_mode func

# port budgets count from the registers' mean clock arrival once the tree is built, so the level's
# constraints are read again before timing repair, which then works on every mode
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

# worst hold of the test modes at each corner
foreach sdc $::env(TEST_MODE_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  foreach corner $::env(CORNERS) {
    tee -variable text -quiet [list report_checks -path_delay min -scenes ${mode}_$corner -format end -digits 1]
    puts $report "${mode}_$corner: $text"
    puts "${mode}_$corner: $text"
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
