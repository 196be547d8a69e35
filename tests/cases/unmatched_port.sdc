# deliberate test input: the functional constraints plus a port that the design does not have
source constraints/func.sdc
set_input_delay -clock clk -max 100 [get_ports in2_valid]
