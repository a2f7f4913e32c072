source [file join [file dirname [info script]] outline.tcl]

# die and core follow the partition abstract's measured size
set outline [rib_outline]
set ::env(DIE_AREA) [dict get $outline die]
set ::env(CORE_AREA) [dict get $outline core]
utl::info FLW 4 "die $::env(DIE_AREA), core $::env(CORE_AREA), from a partition of [dict get $outline partition_width] x [dict get $outline partition_height] um"

# barred cells, for the repair that follows in this step
source [file join [file dirname [info script]] ../common/dont_use.tcl]
