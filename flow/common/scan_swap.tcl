source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# the net on the test enables of the clock gates, followed back through buffers
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net [[input_of [$driver getInst]] getNet]
    set driver [driver_of $net]
  }
  dict set roots [$net getName] $net
}
if {[dict size $roots] != 1} {
  utl::error FLW 821 "the clock gates' test enables come from [dict size $roots] nets: [dict keys $roots]"
}
set scan_enable [lindex [dict values $roots] 0]

# scan flops in place of plain ones, under the same names; scan inputs are
# joined when the chains are stitched after global placement, and flops that
# match a pattern of SCAN_EXCLUDE, such as a test clock generator's, stay plain
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set connections [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 822 "$swapped flops swapped for scan flops, scan enable [$scan_enable getName]"
