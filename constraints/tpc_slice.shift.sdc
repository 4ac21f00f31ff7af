# Slice partition, scan shift mode

# test clock
# test_clk is created on the slice's only clock port, which the top drives
# from test_clk in this mode.
create_clock -name test_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Hold test_mode at 1, as the top does in this mode. scan_en is left free,
# so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# north edge, from and to the top's registers beside the slice
set north_inputs [get_ports {req_ready gnt_valid gnt_index* gnt_retry gnt_shared ret_valid ret_mask ret_index* ret_beat
  ret_error ret_data* cfg_valid cfg_layer cfg_addr* cfg_data* sleep_req}]
set north_outputs [get_ports {req_valid req_line* req_kind err* sleep_ack}]
set_input_delay {*}$outside -max 250 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 200 $north_outputs
set_output_delay {*}$outside -min -40 $north_outputs

# reset, from the top's reset stage placed beside the pin
set_input_delay {*}$outside -max 160 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# layer ports, from the top's pins at half the test clock
set layer_inputs [get_ports {layer*_req_valid layer*_req_row* layer*_req_tile* layer*_req_count* layer*_rsp_ready}]
set layer_outputs [get_ports {layer*_req_ready layer*_rsp_valid layer*_rsp_data* layer*_rsp_last layer*_rsp_error}]
set_input_delay {*}$outside -max 5110 $layer_inputs
set_input_delay {*}$outside -min -30 $layer_inputs
set_output_delay {*}$outside -max 5120 $layer_outputs
# The early budget of -40 ps that the slice's port limits set for every port
set_output_delay {*}$outside -min -40 $layer_outputs

# scan ports, from the top's west pins at half the test clock
set_input_delay {*}$outside -max 5480 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 5470 [get_ports scan_out*]
# The same early budget of -40 ps on scan_out
set_output_delay {*}$outside -min -40 [get_ports scan_out*]
