# clock wires are priced as the trunk's lowest layer, to which the router
# keeps them; the platform's average counts them 2.7 times as resistive
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# the banks' clock pins leave the tree builder, which would clock them early
# on a tree of their own; they join the register tree once it is built
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 861 "[llength $::macro_clock_pins] macro clock pins held out of the tree"

# The regions that held groups of cells together in global placement are
# dropped: the legalizer keeps every cell outside a group out of them, which
# put the lane's clock and repair buffers up to 70 um from their loads.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 864 "region $name dropped after placement"
}
