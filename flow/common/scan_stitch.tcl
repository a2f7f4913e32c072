source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

proc bit_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# chain ends: scan inputs that nothing reads yet, and scan outputs that a tie
# cell drives, through the port buffers
set inputs [dict create]
set outputs [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match test_scan_in* $name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    if {[llength [$net getITerms]] == 0} {
      dict set inputs [bit_index $name] $bterm
    }
  } elseif {[string match test_scan_out* $name]} {
    set sink $bterm
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      set sink [input_of [$driver getInst]]
      set net [$sink getNet]
      set driver [driver_of $net]
    }
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      dict set outputs [bit_index $name] [list $sink $driver]
    }
  }
}
set chain_count [dict size $inputs]
if {$chain_count == 0 || [lsort -integer [dict keys $inputs]] ne [lsort -integer [dict keys $outputs]]} {
  utl::error FLW 831 "scan inputs [dict keys $inputs] and tied scan outputs [dict keys $outputs] do not pair up"
}

# scan flops not yet in a chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}

# balanced groups by place: halve the set across its longer side, share the
# chains out in proportion, and repeat
proc split_groups {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $flops] * double($first_count) / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# order within a group: out along one half of the group and back along the
# other, each half in a serpentine of short bins, starting at the end nearer
# the scan ports
proc serpentine {flops along across bin forward} {
  set bins [dict create]
  foreach flop $flops {
    dict lappend bins [expr {int(floor([lindex $flop $along] / $bin))}] $flop
  }
  set keys [lsort -integer [dict keys $bins]]
  if {!$forward} {
    set keys [lreverse $keys]
  }
  set order {}
  set ascending 1
  foreach key $keys {
    set row [lsort -integer -index $across [dict get $bins $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set ascending [expr {!$ascending}]
  }
  return $order
}

proc chain_order {flops port_x port_y} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set along 1
    set across 2
    set port_along $port_x
  } else {
    set along 2
    set across 1
    set port_along $port_y
  }
  set low [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop $along}]]
  set high [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop $along}]]
  set outward [expr {abs($port_along - $low) <= abs($port_along - $high)}]
  set sorted [lsort -integer -index $across $flops]
  set half [expr {[llength $sorted] / 2}]
  set short [expr {max(1, min($width, $height)) / 2.0}]
  set bin [expr {max(1.0, sqrt(3.0 * $short * max($width, $height) / max(1, $half)))}]
  return [concat \
    [serpentine [lrange $sorted 0 [expr {$half - 1}]] $along $across $bin $outward] \
    [serpentine [lrange $sorted $half end] $along $across $bin [expr {!$outward}]]]
}

# a chain may not end on a synchronizer's first stage, whose only reader is
# the next flop: such flops move back from the end
proc feeds_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set readers [$net getITerms]
  if {[llength $readers] != 2 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  foreach iterm $readers {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

set groups [split_groups $flops $chain_count]
set chains [lsort -integer [dict keys $inputs]]
set lengths {}
foreach chain $chains group $groups {
  set in_bterm [dict get $inputs $chain]
  lassign [dict get $outputs $chain] sink tie
  set pin_box [$in_bterm getBBox]
  set order [chain_order $group [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set order [lmap flop $order {lindex $flop 0}]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [feeds_one_flop [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [$in_bterm getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # the last flop takes the scan output over from the tie cell
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  } elseif {[$block findBTerm [$tie_net getName]] ne "NULL"} {
    # the tie net can also feed constant flop inputs and still bear the port's
    # name, which a Verilog netlist would then drive from both the tie and the chain
    $tie_net rename "scan_tie_$chain"
  }
  lappend lengths [llength $order]
}
utl::info FLW 832 "stitched $chain_count scan chains of [join $lengths { }] flops, inverting at every stage"
