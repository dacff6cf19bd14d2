# near_key_valid at 700 ps, past its budget at SS, read after the hand-off SDC
set_input_delay -clock clk -max 700 [get_ports near_key_valid]
