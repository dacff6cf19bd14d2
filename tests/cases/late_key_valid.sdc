# near_key_valid 40 ps later than the budget at SS, read after the hand-off SDC
set_input_delay -clock clk -max 700 [get_ports near_key_valid]
