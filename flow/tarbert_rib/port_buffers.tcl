# Every switching input reaches its loads through a buffer of its own beside its pin, and every output
# leaves from one. The buffers are held from repair, which had taken some of the placement's port
# buffers out again (test_scan_in[0] went straight to its first scan flop).
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_port_buffer {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set needed [expr {[llength $iterms] > 1 || ([llength $iterms] == 1 && ![is_port_buffer [lindex $iterms 0]])}]
    set target [list -net [get_nets [$net getName]]]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set needed [expr {[llength $iterms] != 1 || ![is_port_buffer [lindex $iterms 0]]}]
    set target [list -load_pins [get_ports $name]]
  } else {
    continue
  }
  if {!$needed} {
    continue
  }

  set pin [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [ord::microns_to_dbu 1.0]))}]]
  set y [ord::dbu_to_microns [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [ord::microns_to_dbu 1.0]))}]]
  set buffer [insert_buffer {*}$target -buffer_cell $::env(PORT_BUFFER) \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr count
}
global_connect
detailed_placement
utl::info FLW 878 "$count ports buffered"
