# both resets asserted: div_en is held high, so the gate passes every core edge
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_pins {u_clock_reset.u_axi_clock_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
set_propagated_clock [get_clocks axi_clk]
