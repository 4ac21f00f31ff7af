# Slice constraints with faults for the flow checks

# A clock alone leaves every port path untimed, and two lines name objects
# that the slice lacks. The flow checks must fail on both kinds.
create_clock -name core_clk -period 943 [get_ports clk]
set_input_delay 100 -clock core_clk [get_ports no_such_port]
set_false_path -to [get_pins u_no_such_unit/*]
