# Slice constraints with faults for the flow checks

# ports left untimed, and two objects that the slice lacks
create_clock -name core_clk -period 943 [get_ports clk]
set_input_delay 100 -clock core_clk [get_ports no_such_port]
set_false_path -to [get_pins u_no_such_unit/*]
