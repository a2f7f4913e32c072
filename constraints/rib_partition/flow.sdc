# partition clock: clk_core through its clock mux; the layout is closed at the 1.1 GHz grade (909 ps)
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test_mode is a strap, 0 in functional mode
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the banks have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every port is registered inside: 70% of the 909 ps period lies at the top (636.3 ps, rounded up to 637), 30% here
set inputs [get_ports {rst_n beat_valid beat_data* beat_last beat_restart pout_ready pin*_valid pin*_data* frame_parity frame_advance word_req_valid word_req_index* test_scan_in*}]
set outputs [get_ports {beat_ready pout_valid pout_dest* pout_data* pin*_ready frame_drained frame_drained_parity word_valid word_data* count_dropped* count_config_error* test_scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 637 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 637 $outputs
set_output_delay {*}$outside -min 0 $outputs

# the scan enable stays free, so that the shift paths get hold repair at the functional clock
set_input_delay {*}$outside -max 637 [get_ports test_scan_en]
set_input_delay {*}$outside -min 0 [get_ports test_scan_en]

# the top's shift clock generator changes the scan enable only while every
# phase clock is held low, at least 5 ns from a phase edge, as an assertion in
# rib_shift_clock checks, so its paths get five cycles for setup
set_multicycle_path -setup 5 -from [get_ports test_scan_en]
# and keep their hold check at the launch edge
set_multicycle_path -hold 4 -from [get_ports test_scan_en]
