tb/tpc_tb_pkg.sv
tb/tpc_ref_model.sv
tb/tpc_scoreboard.sv
tb/tpc_axi_memory.sv
tb/tpc_ahb_master.sv
tb/tpc_layer_agent.sv
tb/tpc_port_monitor.sv
tb/tpc_tests.sv
tb/tpc_tb.sv
