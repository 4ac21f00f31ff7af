// Top-level testbench

`timescale 1ns/1ps

module tpc_tb;

  import tpc_tb_pkg::*;

  // pins
  logic         ref_clk;
  logic         fab_clk;
  logic         test_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arvalid;
  wire          axi_arready;
  wire  [255:0] axi_rdata;
  wire  [7:0]   axi_rid;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;
  wire          axi_rvalid;
  wire          axi_rready;

  wire  [7:0]   req_valid;
  wire  [7:0]   req_ready;
  wire  [11:0]  req_row [8];
  wire  [9:0]   req_tile [8];
  wire  [3:0]   req_count [8];
  wire  [7:0]   rsp_valid;
  wire  [7:0]   rsp_ready;
  wire  [255:0] rsp_data [8];
  wire  [7:0]   rsp_last;
  wire  [7:0]   rsp_error;

  // pin clocks
  initial begin
    ref_clk = 1'b0;
    forever #13.02 ref_clk = ~ref_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  initial begin
    test_clk = 1'b0;
    #0.81;
    forever #5.0 test_clk = ~test_clk;
  end

  // The block's core clock leaves it on core_clk_out, the core clock after
  // the core test mux, never gated: test_clk while test_mode is 1, else the
  // PLL's output, which runs only while the PLL is locked. Every core-side
  // neighbour of the bench (AXI memory, layer pipes, port monitor, scoreboard
  // and the tests' core cycle waits) is clocked by that pin. The fabric side
  // is clocked by the fab_clk pin, or test_clk while test_mode is 1, as the
  // fabric would be.
  wire       core_clk_out;
  wire       bench_fab_clk;
  logic      power_up_request;

  assign bench_fab_clk = test_mode ? test_clk : fab_clk;

  always_comb begin
    power_up_request = !core_rst_n && !fab_rst_n;
  end

  // the core clock is taken as running from PLL_STATUS.LOCK as read over
  // AHB, or from test_mode, where lock is taken as 1
  always @(test_mode or pll_lock_read) begin
    core_clock_running = test_mode === 1'b1 || pll_lock_read;
  end

  // block under test
  tpc_top dut (
    .ref_clk       (ref_clk),
    .fab_clk       (fab_clk),
    .test_clk      (test_clk),
    .core_clk_out  (core_clk_out),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),

    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),

    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),

    .layer0_req_valid (req_valid[0]),
    .layer0_req_ready (req_ready[0]),
    .layer0_req_row   (req_row[0]),
    .layer0_req_tile  (req_tile[0]),
    .layer0_req_count (req_count[0]),
    .layer0_rsp_valid (rsp_valid[0]),
    .layer0_rsp_ready (rsp_ready[0]),
    .layer0_rsp_data  (rsp_data[0]),
    .layer0_rsp_last  (rsp_last[0]),
    .layer0_rsp_error (rsp_error[0]),

    .layer1_req_valid (req_valid[1]),
    .layer1_req_ready (req_ready[1]),
    .layer1_req_row   (req_row[1]),
    .layer1_req_tile  (req_tile[1]),
    .layer1_req_count (req_count[1]),
    .layer1_rsp_valid (rsp_valid[1]),
    .layer1_rsp_ready (rsp_ready[1]),
    .layer1_rsp_data  (rsp_data[1]),
    .layer1_rsp_last  (rsp_last[1]),
    .layer1_rsp_error (rsp_error[1]),

    .layer2_req_valid (req_valid[2]),
    .layer2_req_ready (req_ready[2]),
    .layer2_req_row   (req_row[2]),
    .layer2_req_tile  (req_tile[2]),
    .layer2_req_count (req_count[2]),
    .layer2_rsp_valid (rsp_valid[2]),
    .layer2_rsp_ready (rsp_ready[2]),
    .layer2_rsp_data  (rsp_data[2]),
    .layer2_rsp_last  (rsp_last[2]),
    .layer2_rsp_error (rsp_error[2]),

    .layer3_req_valid (req_valid[3]),
    .layer3_req_ready (req_ready[3]),
    .layer3_req_row   (req_row[3]),
    .layer3_req_tile  (req_tile[3]),
    .layer3_req_count (req_count[3]),
    .layer3_rsp_valid (rsp_valid[3]),
    .layer3_rsp_ready (rsp_ready[3]),
    .layer3_rsp_data  (rsp_data[3]),
    .layer3_rsp_last  (rsp_last[3]),
    .layer3_rsp_error (rsp_error[3]),

    .layer4_req_valid (req_valid[4]),
    .layer4_req_ready (req_ready[4]),
    .layer4_req_row   (req_row[4]),
    .layer4_req_tile  (req_tile[4]),
    .layer4_req_count (req_count[4]),
    .layer4_rsp_valid (rsp_valid[4]),
    .layer4_rsp_ready (rsp_ready[4]),
    .layer4_rsp_data  (rsp_data[4]),
    .layer4_rsp_last  (rsp_last[4]),
    .layer4_rsp_error (rsp_error[4]),

    .layer5_req_valid (req_valid[5]),
    .layer5_req_ready (req_ready[5]),
    .layer5_req_row   (req_row[5]),
    .layer5_req_tile  (req_tile[5]),
    .layer5_req_count (req_count[5]),
    .layer5_rsp_valid (rsp_valid[5]),
    .layer5_rsp_ready (rsp_ready[5]),
    .layer5_rsp_data  (rsp_data[5]),
    .layer5_rsp_last  (rsp_last[5]),
    .layer5_rsp_error (rsp_error[5]),

    .layer6_req_valid (req_valid[6]),
    .layer6_req_ready (req_ready[6]),
    .layer6_req_row   (req_row[6]),
    .layer6_req_tile  (req_tile[6]),
    .layer6_req_count (req_count[6]),
    .layer6_rsp_valid (rsp_valid[6]),
    .layer6_rsp_ready (rsp_ready[6]),
    .layer6_rsp_data  (rsp_data[6]),
    .layer6_rsp_last  (rsp_last[6]),
    .layer6_rsp_error (rsp_error[6]),

    .layer7_req_valid (req_valid[7]),
    .layer7_req_ready (req_ready[7]),
    .layer7_req_row   (req_row[7]),
    .layer7_req_tile  (req_tile[7]),
    .layer7_req_count (req_count[7]),
    .layer7_rsp_valid (rsp_valid[7]),
    .layer7_rsp_ready (rsp_ready[7]),
    .layer7_rsp_data  (rsp_data[7]),
    .layer7_rsp_last  (rsp_last[7]),
    .layer7_rsp_error (rsp_error[7])
  );

  // AXI memory
  tpc_axi_memory u_memory (
    .clk     (core_clk_out),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // AHB master
  tpc_ahb_master u_ahb (
    .clk              (bench_fab_clk),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hrdata           (ahb_hrdata),
    .hresp            (ahb_hresp),
    .power_up_request (power_up_request)
  );

  // layer pipes
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    tpc_layer_agent #(
      .LAYER (layer)
    ) u_agent (
      .clk       (core_clk_out),
      .req_valid (req_valid[layer]),
      .req_ready (req_ready[layer]),
      .req_row   (req_row[layer]),
      .req_tile  (req_tile[layer]),
      .req_count (req_count[layer]),
      .rsp_valid (rsp_valid[layer]),
      .rsp_ready (rsp_ready[layer]),
      .rsp_data  (rsp_data[layer]),
      .rsp_last  (rsp_last[layer]),
      .rsp_error (rsp_error[layer])
    );
  end

  // reset and clock checks at the core ports
  tpc_port_monitor u_monitor (
    .core_clk   (core_clk_out),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .fab_clk    (bench_fab_clk),
    .fab_rst_n  (fab_rst_n),
    .handshakes ({axi_arvalid, axi_rready, req_ready, rsp_valid}),
    .ar_valid   (axi_arvalid),
    .ar_ready   (axi_arready),
    .ar_payload ({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst})
  );

  // tests
  tpc_tests u_tests (
    .core_clk   (core_clk_out),
    .fab_clk    (bench_fab_clk),
    .ref_clk    (ref_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .req_ready  (req_ready)
  );

endmodule
