# Slice partition, functional mode

# core clock
create_clock -name core_clk -period 943 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Hold test_mode at its functional value, as the top does in this mode.
set_case_analysis 0 [get_ports test_mode]
# Select the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The tag, header and reorder SRAMs have a typical view only, so their own
# delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
# Late side of the tag SRAM's typical-only view.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
# Early side of the header SRAM's typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
# Late side of the header SRAM's typical-only view.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
# Early side of the reorder SRAMs' typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
# Late side of the reorder SRAMs' typical-only view.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port drivers and loads
# The top's last buffer before each slice pin, and its first buffer or
# register after it, are modelled here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# north edge, from and to the top's registers beside the slice
set north_inputs [get_ports {req_ready gnt_valid gnt_index* gnt_retry gnt_shared ret_valid ret_mask ret_index* ret_beat
  ret_error ret_data* cfg_valid cfg_layer cfg_addr* cfg_data* sleep_req}]
set north_outputs [get_ports {req_valid req_line* req_kind err* sleep_ack}]
set_input_delay {*}$outside -max 250 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 200 $north_outputs
# req_valid runs to the arbiter's queues in the top's datapath, across the
# die, not to a register beside the slice: that route took 387 ps at SS in
# run 043, where rst_n to req_valid through this slice bound the top's
# functional setup. It takes 400 ps.
set_output_delay {*}$outside -max 400 [get_ports req_valid]
set_output_delay {*}$outside -min -40 $north_outputs

# reset, from the top's reset stage placed beside the pin
# rst_n also reaches the layer handshake outputs through gates alone, so it
# gets the short budget of a register next to the pin.
set_input_delay {*}$outside -max 160 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# layer ports, south edge, through the top's port buffers
set layer_inputs [get_ports {layer*_req_valid layer*_req_row* layer*_req_tile* layer*_req_count* layer*_rsp_ready}]
set layer_outputs [get_ports {layer*_req_ready layer*_rsp_valid layer*_rsp_data* layer*_rsp_last layer*_rsp_error}]
set_input_delay {*}$outside -max 490 $layer_inputs
set_input_delay {*}$outside -min -30 $layer_inputs
# rsp_ready's window is set by the top as measured in run 043, where the top
# read it through the slice's timing view. Functional setup at SS left the top
# 25 to 29 ps less than the slice's own slack at this pin, since the top's
# port buffer and its clock offset to the slice's registers add up to more
# than the budget above, so rsp_ready takes 520 ps. Shift-mode hold at FF
# left the top 32 ps less than the slice's own hold slack, since in that mode
# the ports count from test_clk's mean arrival, which lies earlier against
# the slice's clock pin (-10.8 ps at FF in run 043), so rsp_ready also takes
# 30 ps more hold room. At the top, the other layer inputs kept 11 ps or more
# of functional setup in the layout tool's extraction, and 7.9 ps or more of
# shift-mode hold in sign-off's.
set_input_delay {*}$outside -max 520 [get_ports {layer*_rsp_ready}]
set_input_delay {*}$outside -min -60 [get_ports {layer*_rsp_ready}]
set_output_delay {*}$outside -max 500 $layer_outputs
# The layer outputs take the north edge's early budget of -40 ps, which the
# slice's port limits set for every port, rather than their own -30 ps.
set_output_delay {*}$outside -min -40 $layer_outputs

# scan ports
# scan_in and scan_out carry nothing while scan_en is 0, but the scan flops
# keep their check on the scan input. They are bounded like an asynchronous
# pin, with the top's route from the west edge taken off the core period.
set_max_delay 510 -ignore_clock_latency -from [get_ports scan_in*]
# Towards the top's scan_out pins, the top's bound counts the slice's own
# clock insertion (about 290 ps at SS), since the slice's timing view puts it
# into every arc to scan_out, so the bound here is the period less the top's
# route and that insertion.
set_max_delay 230 -ignore_clock_latency -to [get_ports scan_out*]
