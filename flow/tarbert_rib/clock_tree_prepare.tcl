# clock wires on the upper layers, by which the tree builder also prices them
set_routing_layers -clock $::env(CLOCK_LAYERS)

# The FIFOs' clock pins leave the tree builder, which would put them on a macro tree of their own and
# clock them early; they join the register tree once it is built. The partitions' clock pins stay on,
# since the tree allows for the insertion delay that their timing views give.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FIFO_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      lappend ::held_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
if {[llength $::held_clock_pins] == 0} {
  utl::error FLW 870 "no clock pin of a $::env(FIFO_MASTER) is connected"
}
utl::info FLW 871 "[llength $::held_clock_pins] FIFO clock pins held out of the tree"

# The gate that forwards the tester's clock leaves it as well, and joins the register tree beside the
# port, so that the tester's clock leaves at the level of the registers' clock pins. It is moved to the
# cell that drives the port.
set gate [[ord::get_db_block] findInst $::env(TESTER_CLOCK_GATE)]
set port [[ord::get_db_block] findBTerm test_shift_clock]
if {$gate eq "NULL" || $port eq "NULL"} {
  utl::error FLW 878 "no cell $::env(TESTER_CLOCK_GATE) or no port test_shift_clock"
}
set gate_pin [$gate findITerm $::env(TESTER_CLOCK_PIN)]
set port_driver [lindex [[$port getNet] getITerms] 0]
if {[llength [[$port getNet] getITerms]] != 1 || ![$port_driver isOutputSignal]} {
  utl::error FLW 879 "test_shift_clock is not driven by one cell alone"
}
$gate setLocation {*}[[$port_driver getInst] getLocation]
lappend ::held_clock_pins [list $gate_pin [$gate_pin getNet]]
$gate_pin disconnect
utl::info FLW 880 "[$gate getName] held out of the tree, beside [[$port_driver getInst] getName]"

# The shift clock generator joins the clock muxes at the clock root, so that the phase clocks reach the
# muxes on short wires. The placer had left it 80 um south of them, beside its test ports, which put
# 240 ps of wire on every phase clock ahead of the tree.
set muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clock_mux.u_mux [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] == 0} {
  utl::error FLW 876 "no clock mux found"
}
set root_x 0
set root_y 0
foreach inst $muxes {
  lassign [$inst getLocation] x y
  incr root_x $x
  incr root_y $y
}
set root_x [expr {$root_x / [llength $muxes]}]
set root_y [expr {$root_y / [llength $muxes]}]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_shift_clock.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation $root_x $root_y
    incr moved
  }
}
detailed_placement
utl::info FLW 877 "$moved cells of the shift clock generator moved to the clock muxes at [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] um"

# roots: each clock mux and the shift clock generator's own clock
foreach mux [get_cells -hierarchical *_clock_mux.u_mux] {
  set pin [get_pins -of_objects $mux -filter "direction == output"]
  set net [get_nets -of_objects $pin]
  utl::info FLW 872 "root [get_full_name $pin]: [llength [get_pins -of_objects $net -filter {direction == input}]] loads"
}
set test_net [get_nets -of_objects [get_ports clk_test]]
utl::info FLW 873 "root clk_test: [llength [get_pins -of_objects $test_net -filter {direction == input}]] loads"
