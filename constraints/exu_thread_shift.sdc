source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan enable is held high in shift mode, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# all ports at 40% of the period
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
# the minimum input delays of func mode's classes, whose arrivals in shift mode were the same or later
set_input_delay {*}$scan -min 65 [get_ports {grant[*]}]
set_input_delay {*}$scan -min 30 [get_ports {wb_* rel_* stop_load_error}]
set_input_delay {*}$scan -min 45 [get_ports rst_n]
set_input_delay {*}$scan -min 25 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 35 [get_ports evt_*]
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
