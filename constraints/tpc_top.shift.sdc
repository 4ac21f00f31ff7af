# Top level, scan shift mode

# test clock
# test_clk reaches every domain through the test muxes, so the PLL output
# and fab_clk are not created in this mode.
create_clock -name test_clk -period 10000 [get_ports test_clk]

# core clock output, on test_clk through the core test mux
# It clocks nothing here and has no output delay.
set core_mux_output [get_pins -of_objects [get_nets -of_objects [get_pins u_core_clock_out.u_buffer/A]] -filter "direction == output"]
create_generated_clock -name core_clk_out -source $core_mux_output -master_clock test_clk -divide_by 1 [get_ports core_clk_out]

# reference clock, which still runs the PLL
create_clock -name ref_clk -period 26040 [get_ports ref_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Select test_clk at both test muxes and hold the clock gates open. scan_en
# is left free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]
# fab_clk is held low in this mode, and the test mux ignores it.
set_case_analysis 0 [get_ports fab_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The staging SRAMs and the in-flight register file have a typical view only,
# so their own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
# Late side of the staging SRAMs' typical-only view.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
# Early side of the register file's typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
# Late side of the register file's typical-only view.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# every data port at half the test clock
# The resets are driven by the tester in step with test_clk in this mode, so
# they are timed like the other inputs.
set test_inputs [get_ports {axi_arready axi_rdata* axi_rid* axi_rresp* axi_rlast axi_rvalid
  layer*_req_valid layer*_req_row* layer*_req_tile* layer*_req_count* layer*_rsp_ready
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
  core_rst_n fab_rst_n scan_en scan_in*}]
set_input_delay {*}$test_outside -max 5000 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
# The data outputs are named, so that core_clk_out gets no delay.
set test_outputs [get_ports {axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready
  layer*_req_ready layer*_rsp_valid layer*_rsp_data* layer*_rsp_last layer*_rsp_error
  ahb_hreadyout ahb_hrdata* ahb_hresp scan_out*}]
set_output_delay {*}$test_outside -max 5000 $test_outputs
set_output_delay {*}$test_outside -min 0 $test_outputs
