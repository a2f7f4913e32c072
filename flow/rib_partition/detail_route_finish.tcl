# The port budgets count from the registers' mean clock arrival, which the constraints took from the
# tree before it was routed, and sign-off takes it from the routed wires. Routing took a beat input
# that the repair at global route had left at +3.0 ps of hold to -0.8 ps, and sign-off read a scan
# input at -0.3 ps at FF. The constraints are read again on the extracted layout, and hold is repaired
# on the routed wires with setup kept.
set rules $::env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
source $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

set target 0
set hold_margin $::env(ROUTED_HOLD_MARGIN)
source $::env(ROUTED_REPAIR_SCRIPT)
