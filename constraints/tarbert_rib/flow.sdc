# functional clocks; the layout is closed at the 1.1 GHz grade, clk_core at 909 ps
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ingest -period 1333 [get_ports clk_ingest]
create_clock -name clk_test -period 2500 [get_ports clk_test]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# The clock muxes select the functional clocks, while test_mode stays free on its other loads so that the scan
# enable is live and the shift paths on clk_core and clk_ingest get hold repair.
set_case_analysis 1 [get_pins {u_core_clock_mux.u_mux/A2 u_ingest_clock_mux.u_mux/A2 u_partition*_clock_mux.u_mux/A2}]
set_case_analysis 0 [get_pins {u_core_clock_mux.u_mux/B2 u_ingest_clock_mux.u_mux/B2 u_partition*_clock_mux.u_mux/B2}]

# The resets, test_mode and test_scan_en have bounds below, not budgets, and the tester's clock output likewise.
# A delay of 0 against the clock that reads or drives each gives the flow's checks a start for its paths.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_ingest_n test_mode}]
set_input_delay 0 -clock clk_test [get_ports test_scan_en]
set_output_delay 0 -clock clk_test [get_ports test_shift_clock]

# test_mode is a strap that changes only between test sessions, so its paths are bounded, not timed
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# the tester's clock output is a clock only in the test modes; a bound sizes its driver here
set_max_delay 1000 -ignore_clock_latency -to [get_ports test_shift_clock]

# The tester's clock leaves from the phase 0 tree at the registers' level, so the scan data ports are timed
# against clk_core's mean arrival, as the tester times them in shift.
set scan_inputs [get_ports test_scan_in*]
set scan_outputs [get_ports test_scan_out*]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 0 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 0 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The resets are asynchronous, so their paths are bounded, not timed. Through the clear pins of their synchronizers
# the ingest reset reaches the tready ports and the first flops of its clocked copies, and the core reset reaches
# readout_tvalid and the synchronous resets of its domains, which hold for two edges.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingest_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n}]

# test_scan_en is asynchronous and read only by the shift clock generator's two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_scan_en]
set_false_path -hold -from [get_ports test_scan_en]

# The registered scan enable moves only in the test modes, with every phase clock held low, and the sign-off modes
# time it against the phase clocks. Here a bound of one core period sizes its buffer tree.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_test] -to [get_clocks {clk_core clk_ingest}]
set_false_path -hold -from [get_clocks clk_test] -to [get_clocks {clk_core clk_ingest}]

# A partition's setup time at test_scan_en holds its own scan enable tree (1.2 ns). The test modes give the
# registered scan enable two test clock periods to reach it, and so does this bound, for it and for test_mode.
set partition_scan_enables [get_pins u_partition*/test_scan_en]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_test] -to $partition_scan_enables
set_max_delay 5000 -ignore_clock_latency -from [get_ports test_mode] -to $partition_scan_enables

# clk_core and clk_ingest are asynchronous: Gray FIFO pointers and the flush handshake cross through two-flop synchronizers.
# A bound of one core period keeps each crossing within one synchronizer stage.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ingest] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingest]
set_false_path -hold -from [get_clocks clk_ingest] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingest]
