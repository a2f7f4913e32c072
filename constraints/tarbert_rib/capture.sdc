# test clock and the capture clocks
create_clock -name clk_test -period 2500 [get_ports clk_test]

# The generator's ring flops drive the clock muxes, so each phase clock is created on the mux inputs after them.
# In capture every output follows ring state 0, so all four phases have its edges.
create_generated_clock -name clk_shift0 -source [get_ports clk_test] -edges {1 3 9} \
  [get_pins {u_core_clock_mux.u_mux/B1 u_ingest_clock_mux.u_mux/B1 u_partition0_clock_mux.u_mux/B1}]
create_generated_clock -name clk_shift1 -source [get_ports clk_test] -edges {1 3 9} [get_pins u_partition1_clock_mux.u_mux/B1]
create_generated_clock -name clk_shift2 -source [get_ports clk_test] -edges {1 3 9} [get_pins u_partition2_clock_mux.u_mux/B1]
create_generated_clock -name clk_shift3 -source [get_ports clk_test] -edges {1 3 9} [get_pins u_partition3_clock_mux.u_mux/B1]

# The tester's clock is phase 0, forwarded on its own output from the core clock tree, so it is created from
# the core clock mux's phase input with that input's clock as master.
create_generated_clock -name test_shift_clock -source [get_pins u_core_clock_mux.u_mux/B1] -master_clock clk_shift0 \
  -divide_by 1 [get_ports test_shift_clock]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is a strap, 1 here: every mux passes its phase clock
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the FIFO macro has a typical view only, so it carries twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# every data port against the tester's clock
set tester_inputs [get_ports {test_scan_in* ingest*_tdata* ingest*_tvalid ingest*_tlast readout_tready status_select*}]
set tester_outputs [get_ports {test_scan_out* ingest*_tready readout_tdata* readout_tvalid readout_tlast status_count*}]
set_input_delay -clock test_shift_clock -max 4000 $tester_inputs
set_input_delay -clock test_shift_clock -min 0 $tester_inputs
set_output_delay -clock test_shift_clock -max 4000 $tester_outputs
set_output_delay -clock test_shift_clock -min 0 $tester_outputs

# The resets are asynchronous, so their paths are bounded, not timed. Through the clear pins of their synchronizers
# the ingest reset reaches the tready ports and the first flops of its clocked copies, and the core reset reaches
# readout_tvalid and the synchronous resets of its domains, which hold for two edges.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ingest_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ingest_n}]

# test_scan_en is asynchronous and read only by the shift clock generator's two-flop synchronizer
set scan_enable_sync [get_cells u_shift_clock.u_scan_enable_sync.first_q*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_scan_en] -to $scan_enable_sync
set_false_path -hold -from [get_ports test_scan_en] -to $scan_enable_sync

# The generator changes its registered scan enable only in the middle of a revolution with every phase held low,
# two test clock periods (5 ns) from any phase edge, which an assertion in the generator checks in simulation.
# Setup is therefore checked two test clock periods after the change, and hold two periods before it.
set scan_enable_register [get_cells u_shift_clock.scan_enable_q*]
set_multicycle_path 2 -setup -start -from $scan_enable_register -to [get_clocks clk_shift*]
set_multicycle_path 3 -hold -start -from $scan_enable_register -to [get_clocks clk_shift*]
