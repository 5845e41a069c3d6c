# Constraint on a port that the design lacks
set_input_delay 100 -clock clk [get_ports rx4_data*]
