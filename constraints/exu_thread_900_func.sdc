source /opt/signoff/sdc.tcl

# core clock, 900 MHz speed grade
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register-file macro has a typical view only, so it is derated twice as far
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]

# minimum input delays are at least 10 ps below the earliest arrival that the top gave each class at FF in
# flat timing of two releases, in steps of 5 ps, and 0 where that leaves under 5 ps

# issue loop, 25% out and 28% in
set candidates [get_ports cand_*]
set grants [get_ports {grant[*]}]
set_output_delay {*}$core -max 833.3 $candidates
set_output_delay {*}$core -min 0 $candidates
set_input_delay {*}$core -max 800 $grants
set_input_delay {*}$core -min 65 $grants

# writeback, 50% in
set writeback [get_ports {wb_* rel_* stop_load_error}]
set_input_delay {*}$core -max 555.5 $writeback
set_input_delay {*}$core -min 30 $writeback

# registered boundaries, 22% each way
set registered_in [get_ports {rst_n scan_en scan_in[*] thread_index[*] fe_* evt_*}]
set registered_out [get_ports {scan_out[*] credit_* redir_* iss[*] halted stop_cause[*] rf_ready}]
set_input_delay {*}$core -max 866.6 $registered_in
set_input_delay {*}$core -min 0 $registered_in
set_input_delay {*}$core -min 45 [get_ports rst_n]
set_input_delay {*}$core -min 25 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 35 [get_ports evt_*]
set_output_delay {*}$core -max 866.6 $registered_out
set_output_delay {*}$core -min 0 $registered_out
