source constraints/func.sdc

# Deliberate fault: a budget on a port that the design does not have.
set_input_delay -clock clk_core -max 3.3 [get_ports hdr_parity]
