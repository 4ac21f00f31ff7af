# Top level, functional mode

# core clock
# core_clk is created on the PLL output pin, because the PLL view has no arc
# from ref_clk and the divider sets the ratio at run time.
create_clock -name core_clk -period 943 [get_pins u_pll/clk_out]

# core clock output
# core_clk_out carries the test mux output to the neighbours, whose trees are
# built from it. It clocks nothing here and has no output delay, since the
# port budgets count from the mean arrival of core_clk at the port registers.
set core_mux_output [get_pins -of_objects [get_nets -of_objects [get_pins u_core_clock_out.u_buffer/A]] -filter "direction == output"]
create_generated_clock -name core_clk_out -source $core_mux_output -master_clock core_clk -divide_by 1 [get_ports core_clk_out]

# fabric and reference clocks
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
create_clock -name ref_clk -period 26040 [get_ports ref_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Select the PLL and fab_clk at the test muxes, and free the clock gates'
# test enable.
set_case_analysis 0 [get_ports test_mode]
# Select the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# test_clk is tied low in this mode, and the test muxes ignore it.
set_case_analysis 0 [get_ports test_clk]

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
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# AXI read port, north edge
set axi_inputs [get_ports {axi_arready axi_rdata* axi_rid* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_input_delay {*}$core_outside -max 425 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 425 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# layer ports, south edge
set layer_inputs [get_ports {layer*_req_valid layer*_req_row* layer*_req_tile* layer*_req_count* layer*_rsp_ready}]
set layer_outputs [get_ports {layer*_req_ready layer*_rsp_valid layer*_rsp_data* layer*_rsp_last layer*_rsp_error}]
set_input_delay {*}$core_outside -max 380 $layer_inputs
set_input_delay {*}$core_outside -min 0 $layer_inputs
set_output_delay {*}$core_outside -max 380 $layer_outputs
set_output_delay {*}$core_outside -min 0 $layer_outputs

# AHB-Lite port, west edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan ports, west edge
# scan_in and scan_out carry nothing while scan_en is 0, but the scan flops
# keep their check on the scan input. The chain ends are bounded like an
# asynchronous pin: one core period to the capturing flop's clock. The
# bound from scan_in counts that clock's latency, since the slice's timing
# view counts the latency inside the slice into its scan_in check and the
# bound must read the same in the top alone and across both levels; with
# the latency left out, flat timing missed it by 39.6 ps on four chains of
# u_slice3 where the top alone met it.
set_max_delay 943 -from [get_ports scan_in*]
# The same bound from the chains' last flops to the scan_out pins.
set_max_delay 943 -ignore_clock_latency -to [get_ports scan_out*]

# fabric and core crossings
# fab_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer or in held data that a synchronized request
# qualifies, so one core period bounds it in place of a timing check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The same bound from core to fabric.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check between asynchronous clocks; the bound above covers them.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold check from core to fabric either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# asynchronous resets
# core_rst_n and fab_rst_n are asynchronous pins. They reach synchronizers,
# the power-up flags, the AHB transfer flag and the logic that forces
# handshake outputs inactive at once, so one core period bounds them as a
# crossing. The bound also times the transfer flag's recovery from
# fab_rst_n, which lets the flag take a transfer at the first fab_clk edge
# after a release at least 943 ps ahead of it.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# No hold check on an asynchronous pin; the bound above covers it.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
