foreach name {HANDOFF_DB HANDOFF_LEF HANDOFF_BLOCK_LAYERS HANDOFF_SUPPLY_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(HANDOFF_DB)]} {
  error "missing input $::env(HANDOFF_DB)"
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# supply pins: every strap of each rail on the supply layers, where the grid left no pin
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no $net_name net with a block pin"
  }
  foreach layer_name $::env(HANDOFF_SUPPLY_LAYERS) {
    set pinned 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          incr pinned
        }
      }
    }
    if {$pinned > 0} {
      puts "$net_name: $pinned pin shapes on $layer_name"
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "$net_name has no strap on $layer_name"
    }
    $bpin setPlacementStatus FIRM
    puts "$net_name: $straps straps on $layer_name made pins"
  }
}

# keep-out: the layout's own routing obstructions
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name in $::env(HANDOFF_BLOCK_LAYERS)} {
    dict lappend keepout $layer_name [format "RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
foreach layer_name $::env(HANDOFF_BLOCK_LAYERS) {
  if {![dict exists $keepout $layer_name]} {
    error "no keep-out obstruction on $layer_name"
  }
}

set abstract $::env(HANDOFF_LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract

# The abstract blocks every occupied layer whole. The supply layers hold only the straps, which are pins,
# so their blockage goes, and the keep-out is written on each routing layer below them.
set lef_in [open $abstract]
set lines [split [read $lef_in] \n]
close $lef_in
set lef_out [open $::env(HANDOFF_LEF) w]
set in_obstructions 0
set layer ""
set blocked {}
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $word eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && $word eq "LAYER"} {
    set layer [lindex $line 1]
    if {$layer in $::env(HANDOFF_SUPPLY_LAYERS)} {
      continue
    }
    puts $lef_out $line
    if {[dict exists $keepout $layer]} {
      lappend blocked $layer
      puts $lef_out "     # keep-out"
      foreach rect [dict get $keepout $layer] {
        puts $lef_out "     $rect"
      }
    }
    continue
  } elseif {$in_obstructions && $layer in $::env(HANDOFF_SUPPLY_LAYERS)} {
    continue
  }
  puts $lef_out $line
}
close $lef_out
file delete $abstract
foreach layer_name $::env(HANDOFF_BLOCK_LAYERS) {
  if {$layer_name ni $blocked} {
    error "the abstract has no obstruction on $layer_name"
  }
}
