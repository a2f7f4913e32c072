read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# the scan outputs, which the RTL ties low, leave the comparison
foreach bterm [$block getBTerms] {
  if {[string match test_scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# cells with supply pins alone, such as taps, have no logic to compare
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
