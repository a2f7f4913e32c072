foreach name {HANDOFF_LEFS HANDOFF_DEF HANDOFF_RCX_RULES HANDOFF_VIA_OHMS HANDOFF_SPEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_RCX_RULES)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# via resistances
set tech [ord::get_db_tech]
dict for {layer_name ohms} $::env(HANDOFF_VIA_OHMS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "$layer_name is not a cut layer"
  }
  $layer setResistance $ohms
}

# The kit has one set of extraction rules and sign-off scales no corner's RC, so every corner's file
# holds the same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach spef $::env(HANDOFF_SPEF_FILES) {
  write_spef $spef
}
