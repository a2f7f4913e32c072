source [file join [file dirname [info script]] ../common/scan_cells.tcl]

# The chains were stitched by place before the tree existed, so two links in three joined flops on
# different leaves of the tree, and hold repair put a buffer or more on each. Each chain keeps its flops
# and its first and last flop, and the rest are ordered tree by tree, starting with the first flop's, and
# leaf by leaf within a tree, the nearest leaf next. Where a chain passes from one tree to another it
# goes through a lockup latch on the clock of the flop before it.
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_LATCH)]
if {$latch_master eq "NULL"} {
  utl::error FLW 927 "no cell $::env(SCAN_LOCKUP_LATCH) for lockup latches"
}
set ::flop_tree [dict create]
dict for {tree sinks} $tree_sinks {
  dict for {name iterm} $sinks {
    dict set ::flop_tree $name $tree
  }
}

proc tree_of {inst} {
  if {[dict exists $::flop_tree [$inst getName]]} {
    return [dict get $::flop_tree [$inst getName]]
  }
  return other
}

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the scan flop whose scan input a net reaches, through buffers
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_buffer $inst]} {
      set found [next_in_chain [[output_of $inst] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc place_of {inst} {
  if {![info exists ::flop_place($inst)]} {
    set box [$inst getBBox]
    set ::flop_place($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::flop_place($inst)
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# links between flops on different leaves
proc leaf_changes {order} {
  set changes 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# from a place, the nearest leaf's flops in a nearest-neighbour walk, then the next leaf's
proc leaf_walk {flops start} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [leaf_of $inst] $inst
  }
  set here $start
  set order {}
  while {[dict size $leaves] > 0} {
    set best ""
    set best_distance ""
    dict for {leaf members} $leaves {
      foreach inst $members {
        set gap [distance $here [place_of $inst]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $leaf
          set best_distance $gap
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_distance ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $here [place_of [lindex $members $index]]]
        if {$nearest_distance eq "" || $gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
      }
      set inst [lindex $members $nearest]
      lappend order $inst
      set here [place_of $inst]
      set members [lreplace $members $nearest $nearest]
    }
  }
  return $order
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "test_scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 880 "no port test_scan_in\[$chain\]"
  }
  set order {}
  set inst [next_in_chain [$port getNet]]
  while {$inst ne "" && [llength $order] <= 100000} {
    lappend order $inst
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
  }
  if {[llength $order] < 3} {
    utl::error FLW 881 "chain $chain from test_scan_in\[$chain\] holds [llength $order] scan flops"
  }

  set first [lindex $order 0]
  set last [lindex $order end]
  set before [leaf_changes $order]
  set groups [dict create]
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [tree_of $inst] $inst
  }
  set tree_order [list [tree_of $first]]
  foreach tree [lsort [dict keys $groups]] {
    if {$tree ni $tree_order && $tree ne [tree_of $last]} {
      lappend tree_order $tree
    }
  }
  if {[tree_of $last] ni $tree_order} {
    lappend tree_order [tree_of $last]
  }
  set middle {}
  set here [place_of $first]
  foreach tree $tree_order {
    if {[dict exists $groups $tree]} {
      set walk [leaf_walk [dict get $groups $tree] $here]
      lappend middle {*}$walk
      set here [place_of [lindex $walk end]]
    }
  }
  set new_order [concat [list $first] $middle [list $last]]
  if {[llength $new_order] != [llength $order]} {
    utl::error FLW 882 "chain $chain: [llength $new_order] flops after reordering, [llength $order] before"
  }

  foreach inst [lrange $new_order 1 end] {
    [$inst findITerm SI] disconnect
  }
  set latches 0
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set previous [lindex $new_order [expr {$index - 1}]]
    set next [lindex $new_order $index]
    set link [[$previous findITerm QN] getNet]
    if {[tree_of $previous] ne [tree_of $next]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [odb::dbNet_create $block scan_lockup_net_${chain}_$latches]
      [$latch findITerm Q] connect $link
      incr latches
    }
    [$next findITerm SI] connect $link
  }
  utl::info FLW 883 "chain $chain: [llength $order] flops in trees [join $tree_order {, }], links across leaves $before before, [leaf_changes $new_order] after, $latches lockup latches"
}

# buffers that drove only the old links
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 884 "$removed buffers of the old links removed"
global_connect
detailed_placement
