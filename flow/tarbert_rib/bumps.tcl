# die width and height in microns
lassign $argv die_width die_height

# bumps on a 50 um grid from 25 um in at the south-west corner, VDD and VSS in a checkerboard
set pitch 50.0
set first 25.0
set pad 20.0

# Each bump is taken as points on the two M9 straps of its rail under its 20 um pad.
# pdn.tcl puts VDD straps at 2.5 um and VSS straps at 7.5 um modulo 10 um.
set strap_offsets {VDD {-2.5 7.5} VSS {-7.5 2.5}}
set point_offsets {-7.5 -2.5 2.5 7.5}

set sources {VDD {} VSS {}}
set row 0
for {set y $first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
  set column 0
  for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set points {}
    foreach dx [dict get $strap_offsets $net] {
      foreach dy $point_offsets {
        lappend points [format {["M9", %g, %g]} [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
    dict lappend sources $net [join $points ", "]
    incr column
  }
  incr row
}

# the sources tables of signoff/tarbert_rib.toml
dict for {net bumps} $sources {
  puts "sources.$net = \["
  foreach bump $bumps {
    puts "  $bump,"
  }
  puts "\]"
}
