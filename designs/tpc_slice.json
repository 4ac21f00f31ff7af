{
  "top": "tpc_slice",
  "files": [
    "rtl/tpc_ram_sp.sv",
    "rtl/tpc_shift_queue.sv",
    "rtl/tpc_slice_ctrl.sv",
    "rtl/tpc_walker.sv",
    "rtl/tpc_header_cache.sv",
    "rtl/tpc_tracker.sv",
    "rtl/tpc_reorder.sv",
    "rtl/tpc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tpc_tb",
    "files": [
      "rtl/tpc_sync.sv",
      "rtl/tpc_reset_sync.sv",
      "rtl/tpc_reset_stage.sv",
      "rtl/tpc_clock_gate.sv",
      "rtl/tpc_clock_mux.sv",
      "rtl/tpc_clock_buffer.sv",
      "rtl/tpc_regfile_128x64.sv",
      "rtl/tpc_req_queue.sv",
      "rtl/tpc_arbiter.sv",
      "rtl/tpc_inflight.sv",
      "rtl/tpc_axi_master.sv",
      "rtl/tpc_staging.sv",
      "rtl/tpc_multicast.sv",
      "rtl/tpc_datapath.sv",
      "rtl/tpc_core_reset.sv",
      "rtl/tpc_ahb_regs.sv",
      "rtl/tpc_desc_cdc.sv",
      "rtl/tpc_cfg_sender.sv",
      "rtl/tpc_status_cdc.sv",
      "rtl/tpc_idle.sv",
      "rtl/tpc_top.sv",
      "model/sram/fakeram7_256x256.sv",
      "model/sram/fakeregfile_128x64.sv",
      "model/tpc_pll.sv",
      "tb/tpc_tb_pkg.sv",
      "tb/tpc_ref_model.sv",
      "tb/tpc_scoreboard.sv",
      "tb/tpc_axi_memory.sv",
      "tb/tpc_ahb_master.sv",
      "tb/tpc_layer_agent.sv",
      "tb/tpc_port_monitor.sv",
      "tb/tpc_tests.sv",
      "tb/tpc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=lock_loss",
      "+test=fabric_reset",
      "+test=errors",
      "+test=joins",
      "+test=full_sets",
      "+test=stale",
      "+test=idle",
      "+test=backpressure",
      "+test=bypass",
      "+test=power_up"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tpc_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tpc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
