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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]

# minimum input delays are at least 10 ps below the earliest arrival that the top gave each class at FF in
# flat timing of two releases, in steps of 5 ps, and 0 where that leaves under 5 ps

# operands, results and control, 22% each way
set registered_in [get_ports {rst_n scan_en scan_in[*] ex_op[*]}]
set registered_out [get_ports {scan_out[*] ex_result[*] mul_result[*] div_result[*] load_result[*] st_accept}]
set_input_delay {*}$core -max 866.6 $registered_in
set_input_delay {*}$core -min 0 $registered_in
set_input_delay {*}$core -min 45 [get_ports rst_n]
set_input_delay {*}$core -min 20 [get_ports {scan_in[*] ex_op[*]}]
set_output_delay {*}$core -max 866.6 $registered_out
set_output_delay {*}$core -min 0 $registered_out

# east edge
# these pins reach the die edge through a port buffer alone, so they take the top's port budget plus 100 ps for
# that buffer and its wire, not the 22% share of a registered boundary
set east_in [get_ports -filter "direction == input" dc_*]
set east_out [get_ports -filter "direction == output" dc_*]
set_input_delay {*}$core -max 750 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 660 $east_out
set_output_delay {*}$core -min 0 $east_out
