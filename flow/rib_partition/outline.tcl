source [file join [file dirname [info script]] ../common/scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# area of the netlist once its flops are scan flops
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set area [expr {$width * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width $width
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the clock tree, repair and hold buffers grew a scan netlist by 8 to 24% up
# to routing on this kit, the least where the clock was met, as it must be here
set growth 1.08
set utilization 0.54

# taps in every row at the platform's distance, and an endcap at each end
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [ord::dbu_to_microns [$tap getWidth]]
set row_height [ord::dbu_to_microns [$tap getHeight]]
set tap_distance 25.0

# a margin of 8 rows keeps the grid off the die edge, where it would make
# supply pins below M6; with the core in multiples of 8 rows and the die 24 nm
# taller than core and margins, the macro pins and the pins of every copy,
# mirrored or not, stay on the 48 nm M4 tracks
set row_step [expr {8 * $row_height}]
set margin $row_step
set width_step 0.432
set die_top_extra 0.024

# The outline is fixed at the one of the RTL freeze, which the specification's die-area goal holds at
# 21,700 um2 (54% utilization of the routed partition) and the top's floorplan follows. It was found from the
# netlist's scan cell area grown by the factor above at that utilization, near the plan's 145 by 135 um; a changed netlist is measured against it and stopped if it no longer
# fits, rather than given a new outline.
set core_width 147.744
set core_height 138.240
set rows [expr {round($core_height / $row_height)}]
set tap_area [expr {$rows * ($core_width / $tap_distance + 2) * $tap_width * $row_height}]
if {abs($core_height / $row_step - round($core_height / $row_step)) > 1e-6 \
    || abs($core_width / $width_step - round($core_width / $width_step)) > 1e-6} {
  utl::error FLW 803 "the fixed core $core_width by $core_height um is off the row and track grid"
}
set fitted [expr {($cell_area * $growth + $tap_area + $macro_area) / ($core_width * $core_height)}]
if {$fitted > $utilization + 0.01} {
  utl::error FLW 804 [format "the netlist needs %.3f of the fixed core at its growth, over %.2f" $fitted $utilization]
}

# the lane beside the two macro rows needs at least a row that takes taps
set macro_row [expr {4 * $macro_width + 2 * 20.0 + $::env(MACRO_ROWS_HALO_X)}]
if {$core_width < $macro_row + 14.0} {
  utl::error FLW 801 "core width $core_width um leaves no lane beside the $macro_row um macro rows"
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin + $die_top_extra}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "scan_cell_area_um2 %.1f" $cell_area]
puts $report [format "growth %.2f" $growth]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_at_growth %.3f" $fitted]
close $report
utl::info FLW 802 "outline $::env(DIE_AREA), core $::env(CORE_AREA)"

# barred cells, for the repair that follows in this step
source [file join [file dirname [info script]] ../common/dont_use.tcl]
