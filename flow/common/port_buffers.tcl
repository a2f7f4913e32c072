# Every input that switches gets a buffer of its own beside its pin before
# global routing, and so does every output whose driver also feeds logic or
# is no buffer. They are held from repair, which had taken the placement's
# port buffers out again and left port pins on logic. Ports under case
# analysis switch in no mode but are buffered alike, since sign-off asks it
# of every port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports [get_full_name [get_ports -quiet [get_property [all_clocks] sources]]]

proc is_port_buffer {iterm} {
  return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set needed 0
    foreach iterm $iterms {
      if {![is_port_buffer $iterm]} {
        set needed 1
      }
    }
    set target [list -net [get_nets [$net getName]]]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set needed [expr {[llength $iterms] != 1 || ![is_port_buffer [lindex $iterms 0]]}]
    set target [list -load_pins [get_ports $name]]
  } else {
    continue
  }
  if {!$needed} {
    # the placement's own port buffer is held too: repair at global route had removed one and put
    # logic straight on its port
    foreach iterm $iterms {
      if {[is_port_buffer $iterm]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
    continue
  }

  set pin [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {min([$pin xMin], [$core xMax] - [ord::microns_to_dbu 1.0])}]]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set buffer [insert_buffer {*}$target -buffer_cell $::env(PORT_BUFFER) \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr count
}
global_connect
detailed_placement
utl::info FLW 865 "$count ports buffered"
