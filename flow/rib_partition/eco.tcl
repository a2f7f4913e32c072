proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 920 "$name is not set"
  }
  return $::env($name)
}

proc must_exist {path} {
  if {![file exists $path]} {
    utl::error FLW 921 "missing input $path"
  }
  return $path
}

# names as the netlist writes them, without the escapes that the database keeps
proc plain {name} {
  return [string map {\\ {}} $name]
}

# the instance of each changed register, whose name is the RTL's with the register kind appended
proc find_registers {block names} {
  set found {}
  foreach name $names {
    set matches {}
    foreach inst [$block getInsts] {
      if {[string first "$name\$" [plain [$inst getName]]] == 0} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      utl::error FLW 922 "register $name matches [llength $matches] instances"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

set step [need ECO_STEP]

if {$step eq "cone"} {
  # the new cone of each changed register, from the resynthesized netlist, up to registers
  foreach file [need ECO_LEFS] {
    read_lef [must_exist $file]
  }
  foreach file [need ECO_LIBERTY] {
    read_liberty [must_exist $file]
  }
  read_verilog [must_exist [need ECO_NETLIST]]
  link_design [need ECO_TOP]
  set block [ord::get_db_block]

  set out [open [need ECO_CONE] w]
  foreach register [find_registers $block [need ECO_REGISTERS]] {
    set root [$register findITerm D]
    puts $out [list root [plain [$register getName]] D [plain [[$root getNet] getName]]]
    set queue [list [$root getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [driver_of $net]
      if {$driver eq ""} {
        utl::error FLW 923 "net [$net getName] of the cone has no driving cell"
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        puts $out [list leaf [plain [$net getName]] [plain [$inst getName]] [[$driver getMTerm] getName]]
        continue
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          lappend pins [[$iterm getMTerm] getName] [plain [[$iterm getNet] getName]]
        }
        if {[$iterm isInputSignal]} {
          lappend queue [$iterm getNet]
        }
      }
      puts $out [list cell [plain [$inst getName]] [[$inst getMaster] getName] $pins]
    }
  }
  close $out
  exit
}

if {$step eq "report"} {
  # the worst paths through the new gates, in one mode at one corner
  foreach file [need ECO_LIBERTY] {
    read_liberty [must_exist $file]
  }
  read_db [must_exist [need ECO_DB]]
  set spef [must_exist [need ECO_SPEF]]
  read_spef $spef
  set ::clock_tree_built 1
  source [must_exist [need ECO_SDC]]
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_cmd_units -time ps -capacitance fF
  set gates [get_cells eco1_*]
  if {[llength $gates] == 0} {
    utl::error FLW 937 "no gate of the new cone in [need ECO_DB]"
  }
  report_checks -through $gates -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1
  report_checks -through $gates -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1
  exit
}

if {$step ne "edit"} {
  utl::error FLW 924 "ECO_STEP is cone, edit or report, not $step"
}

# the released routed partition
read_db [must_exist [need ECO_DB]]
set block [ord::get_db_block]
set db [ord::get_db]
set power [$block findNet VDD]
set ground [$block findNet VSS]

set roots {}
set leaves {}
set cells {}
set file [open [must_exist [need ECO_CONE]]]
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    root { lappend roots [lrange $line 1 end] }
    leaf { lappend leaves [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    default { utl::error FLW 925 "unparsed line in the cone: $line" }
  }
}
close $file
if {[llength $roots] == 0 || [llength $cells] == 0} {
  utl::error FLW 926 "the cone file holds no register or no cell"
}

# register outputs that the new cone reads
set leaf_nets {}
foreach leaf $leaves {
  lassign $leaf name register pin
  set inst [lindex [find_registers $block [list [regsub {\$[^$]*$} $register {}]]] 0]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 927 "[$inst getName] has no connected pin $pin"
  }
  dict set leaf_nets $name [$iterm getNet]
}

set_routing_layers -signal [need SIGNAL_LAYERS] -clock [need CLOCK_LAYERS]
set_global_routing_layer_adjustment [need SIGNAL_LAYERS] 0.25
global_route -start_incremental

# old cone: each changed register's data input is taken off its net, and every gate that then drives
# nothing is removed, back to the registers
set touched {}
set removed {}
set targets {}
foreach root $roots {
  lassign $root register pin -
  set inst [lindex [find_registers $block [list [regsub {\$[^$]*$} $register {}]]] 0]
  set iterm [$inst findITerm $pin]
  set queue [list [[$iterm getNet] getName]]
  $iterm disconnect
  lappend targets $iterm
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    dict set touched [$net getName] 1
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [is_register [$driver getInst]]} {
      continue
    }
    set gate [$driver getInst]
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
      }
    }
    lappend removed "[$gate getName] [[$gate getMaster] getName]"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
  }
}
utl::info FLW 928 "[llength $removed] gates of the old cone removed"
foreach gate $removed {
  utl::info FLW 929 "removed $gate"
}

# new cone: the resynthesized gates under new names, on new nets between them and on the registers'
# outputs at their inputs
set added {}
set new_nets {}
set index 0
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_$index]
  incr index
  foreach {pin net_name} $pins {
    if {[dict exists $leaf_nets $net_name]} {
      set net [dict get $leaf_nets $net_name]
    } else {
      if {![dict exists $new_nets $net_name]} {
        dict set new_nets $net_name [odb::dbNet_create $block eco1_net_[dict size $new_nets]]
      }
      set net [dict get $new_nets $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
  lappend added $inst
}
foreach root $roots target $targets {
  set net_name [lindex $root 2]
  if {![dict exists $new_nets $net_name]} {
    utl::error FLW 931 "no new gate drives [lindex $root 0]"
  }
  $target connect [dict get $new_nets $net_name]
}
utl::info FLW 932 "[llength $added] gates of the new cone added on [dict size $new_nets] nets"

# The new gates start at the mean place of the registers that the cone joins. Fill cells there are
# taken out until the free area is three times the new gates' own, and every other cell is locked while
# the new ones are legalized.
set sum_x 0
set sum_y 0
set count 0
foreach net [concat [dict values $leaf_nets] [lmap target $targets {$target getNet}]] {
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]

set need_area 0
foreach inst $added {
  set need_area [expr {$need_area + 3 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}
set units [$block getDefUnits]
set half [expr {4 * $units}]
while 1 {
  set free 0
  set window {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $center_x - $half && [$box xMin] < $center_x + $half &&
        [$box yMax] > $center_y - $half && [$box yMin] < $center_y + $half} {
      lappend window $inst
      set free [expr {$free + [$box getDX] * [$box getDY]}]
    }
  }
  if {$free >= $need_area || $half > 40 * $units} break
  set half [expr {$half + $units}]
}
if {$free < $need_area} {
  utl::error FLW 933 "no room for the new cone near ([expr {$center_x / $units}], [expr {$center_y / $units}]) um"
}
set fill_masters {}
foreach inst $window {
  dict set fill_masters [[$inst getMaster] getName] 1
  odb::dbInst_destroy $inst
}
utl::info FLW 934 "[llength $window] fill cells taken out within [expr {$half / double($units)}] um of ([expr {$center_x / double($units)}], [expr {$center_y / double($units)}]) um"

foreach inst $added {
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  utl::info FLW 935 "[$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / double($units)}}]"
}

# reroute what changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 936 "[dict size $touched] nets rerouted"
global_route -end_incremental
set route_args [list -output_drc [need ECO_DRC_REPORT] -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}

# fill the gaps again
filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db [need ECO_OUT]
