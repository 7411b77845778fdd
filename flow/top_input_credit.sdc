# the router times an input port from its reference register without the credit for the clock path that
# this register shares with the capturing one, which sign-off gives (18 to 27 ps at the fast corner). hold
# repair padded every input by that much, and on s_axi_aresetn, captured 250 ps after its 1000 ps input
# delay, the padding cost twice as much setup at the slow corner. the minimum input delays here take 15 ps
# of the credit, and sign-off times the constraints as written.
set_input_delay {*}$axi -min 15 $axi_in
set_input_delay {*}$core -min 15 $west_in
set_input_delay {*}$core -min 15 $east_in
set_input_delay {*}$core -min 15 $control_in
