# every switching port gets a buffer of its own, which repair leaves in place
source [file join [file dirname [info script]] .. common port_buffers.tcl]

# The functional constraints hold test_mode at 0, and repair computes no slew on the nets that this holds
# constant, though sign-off measures them in every mode: an INVx1 that placement's timing repair put on
# 23 bank loads behind the test_mode gate read 338 ps at sign-off, against 320 ps. Design repair therefore
# runs once more here with test_mode free, ahead of the flow's own repair at global route.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
