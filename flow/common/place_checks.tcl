set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_file $::env(REPORTS_DIR)/3_place_checks.txt
set report [open $report_file w]
set failed {}

# a check passes when it finds nothing; the first 20 findings are reported
proc verdict {report name findings} {
  if {[llength $findings] == 0} {
    puts $report "PASS $name"
    puts "PASS $name"
    return 0
  }
  puts $report "FAIL $name: [llength $findings] found"
  puts "FAIL $name: [llength $findings] found"
  foreach finding [lrange $findings 0 19] {
    puts $report "  $finding"
    puts "  $finding"
  }
  return 1
}

proc printed_lines {text} {
  return [lsearch -all -inline -not -exact [split $text \n] {}]
}

# constraints: the level's own file read again, in which every name must
# match, since the timer only warns about one that matches nothing
set messages ""
catch {tee -variable messages -quiet [list read_sdc $::env(LEVEL_SDC_FILE)]}
if {[verdict $report constraints/names [printed_lines $messages]]} {
  lappend failed constraints/names
}

# constraints: every endpoint and port timed, every register clocked, no loop
set messages ""
tee -variable messages -quiet {check_setup -verbose}
if {[verdict $report constraints/setup [printed_lines $messages]]} {
  lappend failed constraints/setup
}

# cells on their sites, without overlaps
set messages ""
set findings {}
if {[catch {tee -variable messages -quiet {check_placement -verbose}} error]} {
  set findings [concat [printed_lines $messages] [list $error]]
}
if {[verdict $report placement/cells $findings]} {
  lappend failed placement/cells
}

# macros: fixed, inside the core, apart from each other, over no row, in an
# orientation that the master allows, and with every signal pin on a track
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows [lmap row [$block getRows] {$row getBBox}]
set symmetry_needed {R0 {} MX X MY Y R180 {X Y} R90 R90 R270 R90 MXR90 {R90 X} MYR90 {R90 Y}}
set tracks [dict create]
set findings {}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend findings "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "$name overlaps [$other getName]"
    }
  }
  foreach row $rows {
    if {[$box xMin] < [$row xMax] && [$row xMin] < [$box xMax] && [$box yMin] < [$row yMax] && [$row yMin] < [$box yMax]} {
      lappend findings "$name lies over a row"
      break
    }
  }
  foreach axis [dict get $symmetry_needed [$inst getOrient]] {
    if {![$master getSymmetry$axis]} {
      lappend findings "$name is [$inst getOrient], which [$master getName] has no symmetry for"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set key "[$layer getName] y"
      set at [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set key "[$layer getName] x"
      set at [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists $tracks $key]} {
      set grid [$block findTrackGrid $layer]
      set positions [expr {[lindex $key 1] eq "y" ? [$grid getGridY] : [$grid getGridX]}]
      dict set tracks $key [lsort -integer -unique $positions]
    }
    if {[lsearch -sorted -integer [dict get $tracks $key] $at] < 0} {
      lappend findings "$name/[$mterm getName] is off the [lindex $key 0] tracks"
    }
  }
}
if {[llength $macros] == 0} {
  lappend findings "no macro is placed"
}
if {[verdict $report placement/macros $findings]} {
  lappend failed placement/macros
}

# supplies: every supply pin on a supply net of its kind, and all shapes of
# each supply net joined to the block's pins of that net
set findings {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend findings "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    } elseif {[$net getSigType] ne $kind} {
      lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
foreach kind {POWER GROUND} {
  if {[lsearch -exact [lmap net $supplies {$net getSigType}] $kind] < 0} {
    lappend findings "no $kind net"
  }
}
foreach net $supplies {
  if {[llength [$net getBTerms]] == 0} {
    lappend findings "[$net getName] has no block pin"
    continue
  }
  set messages ""
  if {[catch {tee -variable messages -quiet [list check_power_grid -net [$net getName]]} joined] || !$joined} {
    lappend findings "[$net getName] has shapes apart from its pins: [lindex [printed_lines $messages] end]"
  }
}
if {[verdict $report supplies $findings]} {
  lappend failed supplies
}

close $report
if {[llength $failed]} {
  utl::error FLW 851 "placement checks failed: [join $failed {, }] ($report_file)"
}
utl::info FLW 852 "placement checks passed ($report_file)"
