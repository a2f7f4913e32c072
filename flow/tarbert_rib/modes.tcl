# Timing modes of the repair steps after the clock tree: the level's own constraints as func, and shift
# and capture beside them at each of the flow's corners. In the test modes clk_core and clk_ingest both
# carry phase 0, so scan links and synchronizers between the two trees are hold paths that the
# functional constraints cannot see. Repair then keeps hold in every mode at once.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

foreach sdc $::env(TEST_MODE_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode func
