# the release budget raised to a whole axi cycle of the 800 MHz grade, past the margin of either grade
set_input_delay -clock axi_clk -max 2500 [get_ports s_axi_aresetn]
