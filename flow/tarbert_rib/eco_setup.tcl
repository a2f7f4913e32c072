source [file join [file dirname [info script]] ../common/scan_cells.tcl]

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set"
  }
  return $::env($name)
}

proc must_exist {path} {
  if {![file exists $path]} {
    utl::error FLW 951 "missing input $path"
  }
  return $path
}

# the grade's functional mode at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach file [need ECO_[string toupper $corner]_LIBERTY] {
    read_liberty -corner $corner [must_exist $file]
  }
}
read_db [must_exist [need ECO_DB]]
set block [ord::get_db_block]

# fill comes out for the edits and the same kinds go back at the end
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set_global_routing_layer_adjustment [need SIGNAL_LAYERS] 0.25
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}
set_routing_layers -clock [need CLOCK_LAYERS]
set_routing_layers -signal [need SIGNAL_LAYERS]

set ::clock_tree_built 1
source [must_exist [need ECO_SDC]]
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
set rules [must_exist [need ECO_RCX_RULES]]
set target [need ECO_SETUP_TARGET]
set hold_margin [need ECO_HOLD_MARGIN]
set route_args [list -output_drc [need ECO_DRC_REPORT] -droute_end_iter 64 -verbose 1]

proc short_ends {target} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  return $ends
}

proc report_ends {label target} {
  set ends [short_ends $target]
  utl::info FLW 952 "$label: [expr {[llength $ends] / 2}] endpoints under $target ps of setup"
  foreach {pin slack} $ends {
    utl::info FLW 953 [format "  %-60s %7.1f ps" [get_full_name $pin] $slack]
  }
}

extract_parasitics -for_timing -ext_model_file $rules
report_ends "routed" $target

# sizing and buffering on the routed wires, routed and extracted again after each round
source [must_exist [need ECO_ROUTED_REPAIR]]
extract_parasitics -for_timing -ext_model_file $rules
report_ends "repaired" $target

# Registers still short of the target take their clock from a buffer of their own, one cell deeper than
# the leaf. A port register stays within the share of the period that sign-off allows from the mean
# clock arrival of the port registers, less a guard, and the paths that start at a moved register and
# its hold keep their margins. Each room must hold one buffer's delay, taken at its most.
set period [get_property [get_clocks clk_core] period]
set port_limit [expr {[need ECO_PORT_SKEW_SHARE] * $period - [need ECO_PORT_SKEW_GUARD]}]
set step [need ECO_SKEW_STEP]
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [need ECO_BOUND_PORTS]} {
    lappend budget_inputs $port
  }
}
set budget_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni [need ECO_BOUND_PORTS]} {
    lappend budget_outputs $port
  }
}
set port_registers {}
foreach inst [concat [get_fanout -from $budget_inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $budget_outputs -startpoints_only -flat -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}

proc clock_pin {inst} {
  if {![string match *_ASAP7_75t_* [get_property $inst ref_name]] || [string match ICG* [get_property $inst ref_name]]} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc on_clock {pin name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $name} {
      return 1
    }
  }
  return 0
}

set skew_master [need ECO_SKEW_BUFFER]
set moved 0
for {set round 1} {$round <= [need ECO_SKEW_ROUNDS]} {incr round} {
  # mean late clock arrival of the port registers on clk_core
  set sum 0.0
  set count 0
  dict for {name -} $port_registers {
    set pin [clock_pin [get_cells $name]]
    if {$pin ne "" && [on_clock $pin clk_core]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 954 "no port register on clk_core"
  }
  set mean [expr {$sum / $count}]
  utl::info FLW 955 [format "round %d: %d port registers on clk_core, mean clock arrival %.1f ps, limit %.1f ps from it" \
    $round $count $mean $port_limit]

  # registers short of the target, and the other bits of their registers on the same leaf net, which
  # move with them
  set members {}
  foreach {pin slack} [short_ends $target] {
    set inst [get_cells -of_objects $pin]
    set clock [clock_pin $inst]
    if {$clock eq "" || ![on_clock $clock clk_core]} {
      utl::warn FLW 956 [format "%s is %.1f ps short and is no register on clk_core" [get_full_name $pin] [expr {$target - $slack}]]
      continue
    }
    set net [get_nets -of_objects $clock]
    set base [regsub {\[[0-9]+\][^[]*$} [get_full_name $inst] ""]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set other [get_cells -of_objects $load]
      if {[regsub {\[[0-9]+\][^[]*$} [get_full_name $other] ""] eq $base && [clock_pin $other] ne ""} {
        dict set members [get_full_name $net] [get_full_name $other] [clock_pin $other]
      }
    }
    utl::info FLW 962 [format "%s is %.1f ps short" [get_full_name $pin] [expr {$target - $slack}]]
  }

  # A leaf's registers move if each has room for one buffer's delay at the slow corner, on the paths that
  # start at it and from the port registers' mean, and in the hold of the paths that end at it beyond the
  # margin. Their hold is read again after the move.
  set groups {}
  dict for {net_name registers} $members {
    set fits 1
    dict for {name clock} $registers {
      set arrival [get_property $clock arrival_max_rise]
      set launch [expr {[get_property [lindex [find_timing_paths -path_delay max -from $clock] 0] slack] - $target}]
      set port [expr {[dict exists $port_registers $name] ? $port_limit - ($arrival - $mean) : 1e9}]
      set capture [lindex [find_timing_paths -path_delay min -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]] 0]
      set hold [expr {[get_property $capture slack] - $hold_margin}]
      utl::info FLW 963 [format "  %s has %.1f ps of room on its paths, %.1f ps in its hold and %.1f ps from the mean" \
        $name $launch $hold $port]
      if {min($launch, $port, $hold) < $step} {
        set fits 0
      }
      dict set groups $net_name $name [list $clock $arrival]
    }
    if {!$fits} {
      utl::warn FLW 957 "the registers of $net_name stay, since one has less room than $step ps"
      dict unset groups $net_name
    }
  }
  if {![dict size $groups]} {
    break
  }

  # one buffer for each leaf, ahead of the registers found on it
  global_route -start_incremental
  set touched {}
  set before {}
  dict for {net_name members} $groups {
    set loads {}
    set x 0
    set y 0
    dict for {name data} $members {
      lassign $data clock arrival
      lappend loads $clock
      dict set before $name $arrival
      lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
    }
    set count [llength $loads]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $skew_master -location $location \
      -buffer_name clkbuf_skew_$moved -net_name clknet_skew_$moved]
    set new_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    [sta::sta_to_db_net $new_net] setSigType CLOCK
    dict set touched $net_name 1
    dict set touched [get_full_name $new_net] 1
    utl::info FLW 958 "round $round: [get_full_name $buffer] ahead of $count registers of $net_name"
    incr moved
  }

  # legalize the new cells alone, then route what changed
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbuf_skew_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_parasitics -for_timing -ext_model_file $rules

  # the delay that each moved register took, against the most that its room was judged by
  dict for {name arrival} $before {
    set shift [expr {[get_property [clock_pin [get_cells $name]] arrival_max_rise] - $arrival}]
    utl::info FLW 959 [format "  %s clock %.1f ps later" $name $shift]
    if {$shift > $step} {
      utl::error FLW 960 [format "%s clock moved by %.1f ps, over the %.1f ps its room was judged by" $name $shift $step]
    }
    set hold [lindex [find_timing_paths -path_delay min -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]] 0]
    if {[get_property $hold slack] < $hold_margin} {
      utl::error FLW 964 [format "%s keeps %.1f ps of hold after the move, under the %.1f ps margin" $name \
        [get_property $hold slack] $hold_margin]
    }
  }
  report_ends "skew round $round" $target
}
utl::info FLW 961 "$moved clock buffers added for setup"

set antenna_round 0
while {[check_antennas] && $antenna_round < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}

extract_parasitics -for_timing -ext_model_file $rules
report_ends "final" $target
report_worst_slack -max
report_worst_slack -min

filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db [need ECO_OUT]
