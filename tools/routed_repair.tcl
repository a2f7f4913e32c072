# setup and hold repair on the routed layout: each round is routed and extracted again, and a round that
# gains too little is taken back
repair_routed_timing -setup_margin $target -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -all_gains
