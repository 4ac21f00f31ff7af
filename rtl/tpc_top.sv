// Tile prefetch coalescer top level

module tpc_top (
  // reference, fabric and test clocks
  input  logic         ref_clk,
  input  logic         fab_clk,
  input  logic         test_clk,
  output logic         core_clk_out,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // AHB-Lite configuration port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // AXI4 read port
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [7:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // layer 0
  input  logic          layer0_req_valid,
  output logic          layer0_req_ready,
  input  logic [11:0]   layer0_req_row,
  input  logic [9:0]    layer0_req_tile,
  input  logic [3:0]    layer0_req_count,
  output logic          layer0_rsp_valid,
  input  logic          layer0_rsp_ready,
  output logic [255:0]  layer0_rsp_data,
  output logic          layer0_rsp_last,
  output logic          layer0_rsp_error,

  // layer 1
  input  logic          layer1_req_valid,
  output logic          layer1_req_ready,
  input  logic [11:0]   layer1_req_row,
  input  logic [9:0]    layer1_req_tile,
  input  logic [3:0]    layer1_req_count,
  output logic          layer1_rsp_valid,
  input  logic          layer1_rsp_ready,
  output logic [255:0]  layer1_rsp_data,
  output logic          layer1_rsp_last,
  output logic          layer1_rsp_error,

  // layer 2
  input  logic          layer2_req_valid,
  output logic          layer2_req_ready,
  input  logic [11:0]   layer2_req_row,
  input  logic [9:0]    layer2_req_tile,
  input  logic [3:0]    layer2_req_count,
  output logic          layer2_rsp_valid,
  input  logic          layer2_rsp_ready,
  output logic [255:0]  layer2_rsp_data,
  output logic          layer2_rsp_last,
  output logic          layer2_rsp_error,

  // layer 3
  input  logic          layer3_req_valid,
  output logic          layer3_req_ready,
  input  logic [11:0]   layer3_req_row,
  input  logic [9:0]    layer3_req_tile,
  input  logic [3:0]    layer3_req_count,
  output logic          layer3_rsp_valid,
  input  logic          layer3_rsp_ready,
  output logic [255:0]  layer3_rsp_data,
  output logic          layer3_rsp_last,
  output logic          layer3_rsp_error,

  // layer 4
  input  logic          layer4_req_valid,
  output logic          layer4_req_ready,
  input  logic [11:0]   layer4_req_row,
  input  logic [9:0]    layer4_req_tile,
  input  logic [3:0]    layer4_req_count,
  output logic          layer4_rsp_valid,
  input  logic          layer4_rsp_ready,
  output logic [255:0]  layer4_rsp_data,
  output logic          layer4_rsp_last,
  output logic          layer4_rsp_error,

  // layer 5
  input  logic          layer5_req_valid,
  output logic          layer5_req_ready,
  input  logic [11:0]   layer5_req_row,
  input  logic [9:0]    layer5_req_tile,
  input  logic [3:0]    layer5_req_count,
  output logic          layer5_rsp_valid,
  input  logic          layer5_rsp_ready,
  output logic [255:0]  layer5_rsp_data,
  output logic          layer5_rsp_last,
  output logic          layer5_rsp_error,

  // layer 6
  input  logic          layer6_req_valid,
  output logic          layer6_req_ready,
  input  logic [11:0]   layer6_req_row,
  input  logic [9:0]    layer6_req_tile,
  input  logic [3:0]    layer6_req_count,
  output logic          layer6_rsp_valid,
  input  logic          layer6_rsp_ready,
  output logic [255:0]  layer6_rsp_data,
  output logic          layer6_rsp_last,
  output logic          layer6_rsp_error,

  // layer 7
  input  logic          layer7_req_valid,
  output logic          layer7_req_ready,
  input  logic [11:0]   layer7_req_row,
  input  logic [9:0]    layer7_req_tile,
  input  logic [3:0]    layer7_req_count,
  output logic          layer7_rsp_valid,
  input  logic          layer7_rsp_ready,
  output logic [255:0]  layer7_rsp_data,
  output logic          layer7_rsp_last,
  output logic          layer7_rsp_error
);

  // clocks
  logic pll_clock;
  logic core_clock;
  logic fab_clock;
  logic [3:0] slice_clock;
  logic datapath_clock;

  // resets
  logic core_lock;
  logic lock_rst_n;
  logic core_reset_n;
  logic datapath_rst_n;
  logic [3:0] slice_rst_n;
  logic burst_clear;
  logic fab_reset_n;
  logic core_alive;
  logic both_resets_n;
  logic fab_power_up_n;

  // PLL control
  logic pll_enable;
  logic [7:0] pll_divider;
  logic pll_lock;

  // idle control
  logic gating_enable;
  logic access_toggle;
  logic [3:0] sleep_req;
  logic [3:0] sleep_ack;
  logic [3:0] slice_clock_enable;
  logic datapath_clock_enable;
  logic expire_all;
  logic [3:0] slice_asleep;
  logic [3:0] slice_running;
  logic datapath_gated;
  logic [3:0] config_wake;
  logic [7:0] layer_req_valid;
  logic [7:0] layer_rsp_valid;
  logic [3:0] slice_waiting;

  // descriptors and status
  logic [7:0][89:0] descriptor;
  logic [7:0] commit;
  logic [7:0] commit_pending;
  logic send_valid;
  logic [2:0] send_layer;
  logic [89:0] send_descriptor;
  logic send_done;
  logic [3:0] status_asleep;
  logic status_gated;
  logic status_ready;
  logic [15:0] status_dropped;
  logic [7:0] error_set;
  logic [7:0] layer_error;
  logic [15:0] dropped_count;

  // configuration bus
  logic [3:0] cfg_valid;
  logic cfg_layer;
  logic [2:0] cfg_addr;
  logic [31:0] cfg_data;

  // line requests, grants and returns
  logic [3:0] slice_req_valid;
  logic [3:0] slice_req_ready;
  logic [3:0][33:0] slice_req_line;
  logic [3:0] slice_req_kind;
  logic [3:0] gnt_valid;
  logic [3:0][7:0] gnt_index;
  logic [3:0] gnt_retry;
  logic [3:0] gnt_shared;
  logic ret_west_valid;
  logic [3:0] ret_west_mask;
  logic [7:0] ret_west_index;
  logic ret_west_beat;
  logic ret_west_error;
  logic [255:0] ret_west_data;
  logic ret_east_valid;
  logic [3:0] ret_east_mask;
  logic [7:0] ret_east_index;
  logic ret_east_beat;
  logic ret_east_error;
  logic [255:0] ret_east_data;
  logic datapath_busy;

  // PLL
  tpc_pll u_pll (
    .ref_clk (ref_clk),
    .clk_out (pll_clock),
    .cfg_clk (fab_clock),
    .cfg_div (pll_divider),
    .cfg_en  (pll_enable),
    .lock    (pll_lock)
  );

  // test clock muxes
  tpc_clock_mux u_core_clock_mux (
    .clk_func  (pll_clock),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  // core clock to the neighbours, ahead of the trunk and never gated
  tpc_clock_buffer u_core_clock_out (
    .clk          (core_clock),
    .buffered_clk (core_clk_out)
  );

  tpc_clock_mux u_fab_clock_mux (
    .clk_func  (fab_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  // core reset, held while the PLL is unlocked
  // test_mode stands in for lock, because the PLL is bypassed in test.
  assign core_lock = pll_lock | test_mode;

  tpc_reset_sync u_core_reset_sync (
    .clk    (core_clock),
    .arst_n (core_lock),
    .rst_n  (lock_rst_n)
  );

  tpc_core_reset u_core_reset (
    .clk            (core_clock),
    .core_rst_n     (core_rst_n),
    .fab_power_up_n (fab_power_up_n),
    .core_lock      (core_lock),
    .lock_rst_n     (lock_rst_n),
    .rst_n          (core_reset_n),
    .datapath_rst_n (datapath_rst_n),
    .slice_rst_n    (slice_rst_n),
    .burst_clear    (burst_clear)
  );

  // fabric reset
  tpc_reset_sync u_fab_reset_sync (
    .clk    (fab_clock),
    .arst_n (fab_rst_n),
    .rst_n  (fab_reset_n)
  );

  // tell the fabric side that the core registers are initialized
  tpc_sync u_core_alive_sync (
    .clk (fab_clock),
    .d   (lock_rst_n),
    .q   (core_alive)
  );

  // record a reset of both domains for the PLL control and the core
  assign both_resets_n = core_rst_n | fab_rst_n;

  tpc_reset_sync u_fab_power_up_flag (
    .clk    (fab_clock),
    .arst_n (both_resets_n),
    .rst_n  (fab_power_up_n)
  );

  // registers
  tpc_ahb_regs u_ahb_regs (
    .clk            (fab_clock),
    .arst_n         (fab_rst_n),
    .rst_n          (fab_reset_n),
    .power_up_n     (fab_power_up_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .pll_enable     (pll_enable),
    .pll_divider    (pll_divider),
    .pll_lock       (pll_lock),
    .gating_enable  (gating_enable),
    .access_toggle  (access_toggle),
    .descriptor     (descriptor),
    .commit         (commit),
    .commit_pending (commit_pending),
    .status_asleep  (status_asleep),
    .status_gated   (status_gated),
    .status_ready   (status_ready),
    .status_dropped (status_dropped),
    .error_set      (error_set)
  );

  // descriptor crossing
  tpc_desc_cdc u_desc_cdc (
    .fab_clk         (fab_clock),
    .fab_rst_n       (fab_reset_n),
    .core_alive      (core_alive),
    .commit          (commit),
    .core_ready      (status_ready),
    .descriptor      (descriptor),
    .commit_pending  (commit_pending),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .send_valid      (send_valid),
    .send_layer      (send_layer),
    .send_descriptor (send_descriptor),
    .send_done       (send_done)
  );

  tpc_cfg_sender u_cfg_sender (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .valid       (send_valid),
    .layer       (send_layer),
    .descriptor  (send_descriptor),
    .done        (send_done),
    .slice_ready (slice_running),
    .wake        (config_wake),
    .cfg_valid   (cfg_valid),
    .cfg_layer   (cfg_layer),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data)
  );

  // status crossing
  tpc_status_cdc u_status_cdc (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .slice_asleep   (slice_asleep),
    .datapath_gated (datapath_gated),
    .dropped_count  (dropped_count),
    .layer_error    (layer_error),
    .fab_clk        (fab_clock),
    .fab_rst_n      (fab_reset_n),
    .core_alive     (core_alive),
    .status_asleep  (status_asleep),
    .status_gated   (status_gated),
    .status_ready   (status_ready),
    .status_dropped (status_dropped),
    .error_set      (error_set)
  );

  // idle control
  assign layer_req_valid = {layer7_req_valid, layer6_req_valid, layer5_req_valid, layer4_req_valid, layer3_req_valid, layer2_req_valid, layer1_req_valid, layer0_req_valid};
  assign layer_rsp_valid = {layer7_rsp_valid, layer6_rsp_valid, layer5_rsp_valid, layer4_rsp_valid, layer3_rsp_valid, layer2_rsp_valid, layer1_rsp_valid, layer0_rsp_valid};

  tpc_idle u_idle (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .gating_enable         (gating_enable),
    .access_toggle         (access_toggle),
    .layer_req_valid       (layer_req_valid),
    .layer_rsp_valid       (layer_rsp_valid),
    .slice_req_valid       (slice_req_valid),
    .slice_waiting         (slice_waiting),
    .config_wake           (config_wake),
    .datapath_busy         (datapath_busy),
    .read_valid            (axi_rvalid),
    .sleep_req             (sleep_req),
    .sleep_ack             (sleep_ack),
    .slice_clock_enable    (slice_clock_enable),
    .datapath_clock_enable (datapath_clock_enable),
    .expire_all            (expire_all),
    .slice_asleep          (slice_asleep),
    .slice_running         (slice_running),
    .datapath_gated        (datapath_gated)
  );

  // root clock gates
  tpc_clock_gate u_slice0_clock_gate (
    .clk         (core_clock),
    .enable      (slice_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[0])
  );

  tpc_clock_gate u_slice1_clock_gate (
    .clk         (core_clock),
    .enable      (slice_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[1])
  );

  tpc_clock_gate u_slice2_clock_gate (
    .clk         (core_clock),
    .enable      (slice_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[2])
  );

  tpc_clock_gate u_slice3_clock_gate (
    .clk         (core_clock),
    .enable      (slice_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[3])
  );

  tpc_clock_gate u_datapath_clock_gate (
    .clk         (core_clock),
    .enable      (datapath_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clock)
  );

  // top datapath
  tpc_datapath u_datapath (
    .clk             (datapath_clock),
    .rst_n           (datapath_rst_n),
    .burst_clear     (burst_clear),
    .expire_all      (expire_all),
    .araddr          (axi_araddr),
    .arid            (axi_arid),
    .arlen           (axi_arlen),
    .arsize          (axi_arsize),
    .arburst         (axi_arburst),
    .arvalid         (axi_arvalid),
    .arready         (axi_arready),
    .rdata           (axi_rdata),
    .rid             (axi_rid),
    .rresp           (axi_rresp),
    .rlast           (axi_rlast),
    .rvalid          (axi_rvalid),
    .rready          (axi_rready),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .slice_req_line  (slice_req_line),
    .slice_req_kind  (slice_req_kind),
    .gnt_valid       (gnt_valid),
    .gnt_index       (gnt_index),
    .gnt_retry       (gnt_retry),
    .gnt_shared      (gnt_shared),
    .ret_west_valid  (ret_west_valid),
    .ret_west_mask   (ret_west_mask),
    .ret_west_index  (ret_west_index),
    .ret_west_beat   (ret_west_beat),
    .ret_west_error  (ret_west_error),
    .ret_west_data   (ret_west_data),
    .ret_east_valid  (ret_east_valid),
    .ret_east_mask   (ret_east_mask),
    .ret_east_index  (ret_east_index),
    .ret_east_beat   (ret_east_beat),
    .ret_east_error  (ret_east_error),
    .ret_east_data   (ret_east_data),
    .busy            (datapath_busy),
    .slice_waiting   (slice_waiting),
    .dropped_count   (dropped_count)
  );

  // slices
  tpc_slice u_slice0 (
    .clk              (slice_clock[0]),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .req_valid        (slice_req_valid[0]),
    .req_ready        (slice_req_ready[0]),
    .req_line         (slice_req_line[0]),
    .req_kind         (slice_req_kind[0]),
    .gnt_valid        (gnt_valid[0]),
    .gnt_index        (gnt_index[0]),
    .gnt_retry        (gnt_retry[0]),
    .gnt_shared       (gnt_shared[0]),
    .ret_valid        (ret_west_valid),
    .ret_mask         (ret_west_mask[0]),
    .ret_index        (ret_west_index),
    .ret_beat         (ret_west_beat),
    .ret_error        (ret_west_error),
    .ret_data         (ret_west_data),
    .cfg_valid        (cfg_valid[0]),
    .cfg_layer        (cfg_layer),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .err              (layer_error[1:0]),
    .sleep_req        (sleep_req[0]),
    .sleep_ack        (sleep_ack[0]),
    .layer0_req_valid (layer0_req_valid),
    .layer0_req_ready (layer0_req_ready),
    .layer0_req_row   (layer0_req_row),
    .layer0_req_tile  (layer0_req_tile),
    .layer0_req_count (layer0_req_count),
    .layer0_rsp_valid (layer0_rsp_valid),
    .layer0_rsp_ready (layer0_rsp_ready),
    .layer0_rsp_data  (layer0_rsp_data),
    .layer0_rsp_last  (layer0_rsp_last),
    .layer0_rsp_error (layer0_rsp_error),
    .layer1_req_valid (layer1_req_valid),
    .layer1_req_ready (layer1_req_ready),
    .layer1_req_row   (layer1_req_row),
    .layer1_req_tile  (layer1_req_tile),
    .layer1_req_count (layer1_req_count),
    .layer1_rsp_valid (layer1_rsp_valid),
    .layer1_rsp_ready (layer1_rsp_ready),
    .layer1_rsp_data  (layer1_rsp_data),
    .layer1_rsp_last  (layer1_rsp_last),
    .layer1_rsp_error (layer1_rsp_error)
  );

  tpc_slice u_slice1 (
    .clk              (slice_clock[1]),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .req_valid        (slice_req_valid[1]),
    .req_ready        (slice_req_ready[1]),
    .req_line         (slice_req_line[1]),
    .req_kind         (slice_req_kind[1]),
    .gnt_valid        (gnt_valid[1]),
    .gnt_index        (gnt_index[1]),
    .gnt_retry        (gnt_retry[1]),
    .gnt_shared       (gnt_shared[1]),
    .ret_valid        (ret_west_valid),
    .ret_mask         (ret_west_mask[1]),
    .ret_index        (ret_west_index),
    .ret_beat         (ret_west_beat),
    .ret_error        (ret_west_error),
    .ret_data         (ret_west_data),
    .cfg_valid        (cfg_valid[1]),
    .cfg_layer        (cfg_layer),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .err              (layer_error[3:2]),
    .sleep_req        (sleep_req[1]),
    .sleep_ack        (sleep_ack[1]),
    .layer0_req_valid (layer2_req_valid),
    .layer0_req_ready (layer2_req_ready),
    .layer0_req_row   (layer2_req_row),
    .layer0_req_tile  (layer2_req_tile),
    .layer0_req_count (layer2_req_count),
    .layer0_rsp_valid (layer2_rsp_valid),
    .layer0_rsp_ready (layer2_rsp_ready),
    .layer0_rsp_data  (layer2_rsp_data),
    .layer0_rsp_last  (layer2_rsp_last),
    .layer0_rsp_error (layer2_rsp_error),
    .layer1_req_valid (layer3_req_valid),
    .layer1_req_ready (layer3_req_ready),
    .layer1_req_row   (layer3_req_row),
    .layer1_req_tile  (layer3_req_tile),
    .layer1_req_count (layer3_req_count),
    .layer1_rsp_valid (layer3_rsp_valid),
    .layer1_rsp_ready (layer3_rsp_ready),
    .layer1_rsp_data  (layer3_rsp_data),
    .layer1_rsp_last  (layer3_rsp_last),
    .layer1_rsp_error (layer3_rsp_error)
  );

  tpc_slice u_slice2 (
    .clk              (slice_clock[2]),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .req_valid        (slice_req_valid[2]),
    .req_ready        (slice_req_ready[2]),
    .req_line         (slice_req_line[2]),
    .req_kind         (slice_req_kind[2]),
    .gnt_valid        (gnt_valid[2]),
    .gnt_index        (gnt_index[2]),
    .gnt_retry        (gnt_retry[2]),
    .gnt_shared       (gnt_shared[2]),
    .ret_valid        (ret_east_valid),
    .ret_mask         (ret_east_mask[2]),
    .ret_index        (ret_east_index),
    .ret_beat         (ret_east_beat),
    .ret_error        (ret_east_error),
    .ret_data         (ret_east_data),
    .cfg_valid        (cfg_valid[2]),
    .cfg_layer        (cfg_layer),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .err              (layer_error[5:4]),
    .sleep_req        (sleep_req[2]),
    .sleep_ack        (sleep_ack[2]),
    .layer0_req_valid (layer4_req_valid),
    .layer0_req_ready (layer4_req_ready),
    .layer0_req_row   (layer4_req_row),
    .layer0_req_tile  (layer4_req_tile),
    .layer0_req_count (layer4_req_count),
    .layer0_rsp_valid (layer4_rsp_valid),
    .layer0_rsp_ready (layer4_rsp_ready),
    .layer0_rsp_data  (layer4_rsp_data),
    .layer0_rsp_last  (layer4_rsp_last),
    .layer0_rsp_error (layer4_rsp_error),
    .layer1_req_valid (layer5_req_valid),
    .layer1_req_ready (layer5_req_ready),
    .layer1_req_row   (layer5_req_row),
    .layer1_req_tile  (layer5_req_tile),
    .layer1_req_count (layer5_req_count),
    .layer1_rsp_valid (layer5_rsp_valid),
    .layer1_rsp_ready (layer5_rsp_ready),
    .layer1_rsp_data  (layer5_rsp_data),
    .layer1_rsp_last  (layer5_rsp_last),
    .layer1_rsp_error (layer5_rsp_error)
  );

  tpc_slice u_slice3 (
    .clk              (slice_clock[3]),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .req_valid        (slice_req_valid[3]),
    .req_ready        (slice_req_ready[3]),
    .req_line         (slice_req_line[3]),
    .req_kind         (slice_req_kind[3]),
    .gnt_valid        (gnt_valid[3]),
    .gnt_index        (gnt_index[3]),
    .gnt_retry        (gnt_retry[3]),
    .gnt_shared       (gnt_shared[3]),
    .ret_valid        (ret_east_valid),
    .ret_mask         (ret_east_mask[3]),
    .ret_index        (ret_east_index),
    .ret_beat         (ret_east_beat),
    .ret_error        (ret_east_error),
    .ret_data         (ret_east_data),
    .cfg_valid        (cfg_valid[3]),
    .cfg_layer        (cfg_layer),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .err              (layer_error[7:6]),
    .sleep_req        (sleep_req[3]),
    .sleep_ack        (sleep_ack[3]),
    .layer0_req_valid (layer6_req_valid),
    .layer0_req_ready (layer6_req_ready),
    .layer0_req_row   (layer6_req_row),
    .layer0_req_tile  (layer6_req_tile),
    .layer0_req_count (layer6_req_count),
    .layer0_rsp_valid (layer6_rsp_valid),
    .layer0_rsp_ready (layer6_rsp_ready),
    .layer0_rsp_data  (layer6_rsp_data),
    .layer0_rsp_last  (layer6_rsp_last),
    .layer0_rsp_error (layer6_rsp_error),
    .layer1_req_valid (layer7_req_valid),
    .layer1_req_ready (layer7_req_ready),
    .layer1_req_row   (layer7_req_row),
    .layer1_req_tile  (layer7_req_tile),
    .layer1_req_count (layer7_req_count),
    .layer1_rsp_valid (layer7_rsp_valid),
    .layer1_rsp_ready (layer7_rsp_ready),
    .layer1_rsp_data  (layer7_rsp_data),
    .layer1_rsp_last  (layer7_rsp_last),
    .layer1_rsp_error (layer7_rsp_error)
  );

  // The sender and the slices share the core reset, and the first word
  // leaves two cycles after it, when the slices are out of reset too.
  assert property (@(posedge core_clock) disable iff (core_reset_n !== 1'b1) (cfg_valid & ~slice_rst_n) == 4'b0);

  // top scan chains are stitched after placement
  assign scan_out[39:32] = 8'b0;

endmodule
