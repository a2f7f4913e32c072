# functional clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ingest -period 1333 [get_ports clk_ingest]
create_clock -name clk_test -period 2500 [get_ports clk_test]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is a strap, 0 here: the clock muxes pass clk_core and clk_ingest, and the scan enable is low
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the FIFO macro has a typical view only, so it carries twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ingest ports, clk_ingest
set ingest_inputs [get_ports {ingest*_tdata* ingest*_tvalid ingest*_tlast}]
set ingest_outputs [get_ports {ingest*_tready}]
set outside [at_mean_arrival clk_ingest]
set_input_delay {*}$outside -max 600 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 600 $ingest_outputs
set_output_delay {*}$outside -min 0 $ingest_outputs

# readout and status ports, clk_core
set core_inputs [get_ports {readout_tready status_select*}]
set core_outputs [get_ports {readout_tdata* readout_tvalid readout_tlast status_count*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 450 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# The scan data ports carry nothing in functional mode, where every scan enable is low and no tester clock exists.
# A bound without hold keeps their nets short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_scan_in*]
set_false_path -hold -from [get_ports test_scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports test_scan_out*]
set_false_path -hold -to [get_ports test_scan_out*]

# The resets are asynchronous, so their paths are bounded, not timed. Through the clear pins of their synchronizers
# the ingest reset reaches the tready ports and the first flops of its clocked copies, and the core reset reaches
# readout_tvalid and the synchronous resets of its domains, which hold for two edges.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingest_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n}]

# test_scan_en is asynchronous and read only by the shift clock generator's two-flop synchronizer
set scan_enable_sync [get_cells u_shift_clock.u_scan_enable_sync.first_q*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_scan_en] -to $scan_enable_sync
set_false_path -hold -from [get_ports test_scan_en] -to $scan_enable_sync

# clk_core and clk_ingest are asynchronous: Gray FIFO pointers and the flush handshake cross through two-flop synchronizers.
# A bound of one core period keeps each crossing within one synchronizer stage.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]
