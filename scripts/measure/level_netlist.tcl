foreach name {MEASURE_LEFS MEASURE_LIBS MEASURE_DEF MEASURE_NETLIST MEASURE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) $::env(MEASURE_DEF)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# layout and timing views
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_def $::env(MEASURE_DEF)

# netlist without the physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [regexp {^(DECAP|FILLER)} $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(MEASURE_NETLIST)

# Before routing the parasitics are the placement estimate from the kit's layer RC, which every
# figure taken from them must say.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
puts "MEASURE netlist $::env(MEASURE_NETLIST) spef $::env(MEASURE_SPEF) estimated from placement"
