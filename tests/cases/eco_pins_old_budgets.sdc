# Revision B's constraints with the base's budgets left in for link 3
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 590 [get_ports {req_valid}]
set_input_delay {*}$core -min 0 [get_ports {req_valid}]
set_input_delay {*}$core -max 445 [get_ports {eg3_credit[*]}]
set_output_delay {*}$core -max 445 [get_ports {eg3_valid}]
set_output_delay {*}$core -min 0 [get_ports {eg3_valid}]
