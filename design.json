{
  "top": "tpc_top",
  "files": [
    "rtl/tpc_ram_sp.sv",
    "rtl/tpc_shift_queue.sv",
    "rtl/tpc_slice_ctrl.sv",
    "rtl/tpc_walker.sv",
    "rtl/tpc_header_cache.sv",
    "rtl/tpc_tracker.sv",
    "rtl/tpc_reorder.sv",
    "rtl/tpc_slice.sv",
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
    "rtl/tpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 26.04,
      "target_ns": 26.04
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpc_tb",
    "files": [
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
    "data": [],
    "seconds": 40,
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
    "tpc_slice",
    "tpc_pll",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
