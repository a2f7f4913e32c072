# One mode's constraints as the routed level resolves them, so that the port delays stand at this layout's
# mean clock arrival and the file needs none of the sign-off command's procedures.
foreach name {HANDOFF_LIBERTY HANDOFF_DB HANDOFF_SPEF HANDOFF_MODE_SDC HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_MODE_SDC)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
