set measure_dir [file dirname [file normalize [info script]]]
foreach name {MEASURE_MODE MEASURE_CORNER MEASURE_LIBS MEASURE_PARTITION_NETLIST MEASURE_TOP_NETLIST
  MEASURE_PARTITION_SPEF MEASURE_TOP_SPEF MEASURE_SDC MEASURE_PARASITICS MEASURE_CLOCKS MEASURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(MEASURE_LIBS) $::env(MEASURE_PARTITION_NETLIST) $::env(MEASURE_TOP_NETLIST) \
  $::env(MEASURE_PARTITION_SPEF) $::env(MEASURE_TOP_SPEF) $::env(MEASURE_SDC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
file mkdir $::env(MEASURE_OUT)
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)

# one corner's libraries, the partition's netlist ahead of the top that instantiates it
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MEASURE_PARTITION_NETLIST)
read_verilog $::env(MEASURE_TOP_NETLIST)
link_design tarbert_rib

# parasitics: the top's nets, then each copy of the partition under its instance
set partitions [lsort [lmap cell [get_cells -filter "ref_name == rib_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "expected four instances of rib_partition, found [llength $partitions]"
}
read_spef $::env(MEASURE_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(MEASURE_PARTITION_SPEF)
}

# The SDC's port budgets count from the mean clock arrival once the tree is built, so the flag is set
# before it is read.
if {$::env(MEASURE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MEASURE_SDC)
if {$::env(MEASURE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set header "mode $mode corner $corner parasitics $::env(MEASURE_PARASITICS) clocks $::env(MEASURE_CLOCKS)"
source $measure_dir/flat_timing.tcl
source $measure_dir/cell_shares.tcl
source $measure_dir/port_clocks.tcl
