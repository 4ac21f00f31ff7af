# fabric and core crossings
# fab_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer or in held data that a synchronized request
# qualifies, so one core period bounds it in place of a timing check.
# The bounds start at the clock pins of the registers that launch into the
# other domain, and at the PLL's cfg_clk, which launches lock, so that the
# paths that stay in one domain carry no exception. A register that starts
# a new crossing must be added here, or its paths are timed as synchronous.
set fabric_launch [get_pins {u_desc_cdc.request*/CLK u_desc_cdc.held_*/CLK u_status_cdc.ack*/CLK
  u_ahb_regs.gating_q*/CLK u_ahb_regs.toggle_q*/CLK u_fab_power_up_flag.stage2*/CLK u_pll/cfg_clk}]
set core_launch [get_pins {u_desc_cdc.ack*/CLK u_status_cdc.request*/CLK u_status_cdc.held*/CLK
  u_core_reset_sync.stage2*/CLK}]
# One core period from the fabric's launching registers to core_clk.
set_max_delay 943 -ignore_clock_latency -from $fabric_launch -to [get_clocks core_clk]
# The same bound from the core's launching registers to fab_clk.
set_max_delay 943 -ignore_clock_latency -from $core_launch -to [get_clocks fab_clk]
# No hold check between asynchronous clocks; the bound above covers them.
set_false_path -hold -from $fabric_launch -to [get_clocks core_clk]
# No hold check from core to fabric either.
set_false_path -hold -from $core_launch -to [get_clocks fab_clk]

# asynchronous resets
# core_rst_n and fab_rst_n are asynchronous pins. They reach synchronizers,
# the power-up flags and the logic that forces handshake outputs inactive at
# once, so one core period bounds them as a crossing.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# No hold check on an asynchronous pin; the bound above covers it.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
