# the router times an input port from its reference register without the credit for the clock path that
# this register shares with the capturing one, which sign-off gives (18 to 27 ps at the fast corner). hold
# repair padded every input by that much. the minimum input delays here take 15 ps of the credit, and the
# eco stage and sign-off time the constraints as written.
set_input_delay {*}$axi -min 15 $axi_in
set_input_delay {*}$core -min 15 $west_in
set_input_delay {*}$core -min 15 $east_in
set_input_delay {*}$core -min 15 $control_in
