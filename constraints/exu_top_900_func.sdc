source /opt/signoff/sdc.tcl

# core clock, 900 MHz speed grade
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# the divider's clock gate passes every second core edge, so the axi clock is made on its output pin
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins *u_axi_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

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
set axi [at_mean_arrival axi_clk]

# west edge
set west_in [get_ports -filter "direction == input" fe_*]
set west_out [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$core -max 500 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 550 $west_out
set_output_delay {*}$core -min 0 $west_out

# east edge
set east_in [get_ports -filter "direction == input" dc_*]
set east_out [get_ports -filter "direction == output" dc_*]
set_input_delay {*}$core -max 650 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 560 $east_out
set_output_delay {*}$core -min 0 $east_out

# axi4-lite
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# reset, scan and phase
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set control_out [get_ports {scan_out[*] axi_phase}]
set_input_delay {*}$core -max 500 $control_in
set_input_delay {*}$core -min 0 $control_in
set_output_delay {*}$core -max 550 $control_out
set_output_delay {*}$core -min 0 $control_out
