// Known control outputs after reset

`timescale 1ns/1ps

module tpc_unknown_tb;

  localparam realtime FAB_HALF = 1.25;
  localparam realtime REF_HALF = 13.02;
  localparam realtime CHECK_STEP = 0.25;
  localparam int CONTROLS = 20;

  logic         ref_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          axi_arvalid;
  wire          axi_rready;
  wire  [39:0]  scan_out;
  wire  [7:0]   layer_req_ready;
  wire  [7:0]   layer_rsp_valid;

  always #FAB_HALF fab_clk = ~fab_clk;
  always #REF_HALF ref_clk = ~ref_clk;

  // Every input other than the clocks and resets stays at a known idle value.
  tpc_top dut (
    .ref_clk (ref_clk), .fab_clk (fab_clk), .test_clk (1'b0),
    .core_rst_n (core_rst_n), .fab_rst_n (fab_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (1'b1),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hresp (ahb_hresp),
    .axi_araddr (), .axi_arid (), .axi_arlen (), .axi_arsize (), .axi_arburst (),
    .axi_arvalid (axi_arvalid), .axi_arready (1'b0), .axi_rdata ('0), .axi_rid ('0), .axi_rresp ('0),
    .axi_rlast (1'b0), .axi_rvalid (1'b0), .axi_rready (axi_rready),
    .layer0_req_valid (1'b0), .layer0_req_ready (layer_req_ready[0]), .layer0_req_row ('0), .layer0_req_tile ('0),
    .layer0_req_count ('0), .layer0_rsp_valid (layer_rsp_valid[0]), .layer0_rsp_ready (1'b1),
    .layer0_rsp_data (), .layer0_rsp_last (), .layer0_rsp_error (),
    .layer1_req_valid (1'b0), .layer1_req_ready (layer_req_ready[1]), .layer1_req_row ('0), .layer1_req_tile ('0),
    .layer1_req_count ('0), .layer1_rsp_valid (layer_rsp_valid[1]), .layer1_rsp_ready (1'b1),
    .layer1_rsp_data (), .layer1_rsp_last (), .layer1_rsp_error (),
    .layer2_req_valid (1'b0), .layer2_req_ready (layer_req_ready[2]), .layer2_req_row ('0), .layer2_req_tile ('0),
    .layer2_req_count ('0), .layer2_rsp_valid (layer_rsp_valid[2]), .layer2_rsp_ready (1'b1),
    .layer2_rsp_data (), .layer2_rsp_last (), .layer2_rsp_error (),
    .layer3_req_valid (1'b0), .layer3_req_ready (layer_req_ready[3]), .layer3_req_row ('0), .layer3_req_tile ('0),
    .layer3_req_count ('0), .layer3_rsp_valid (layer_rsp_valid[3]), .layer3_rsp_ready (1'b1),
    .layer3_rsp_data (), .layer3_rsp_last (), .layer3_rsp_error (),
    .layer4_req_valid (1'b0), .layer4_req_ready (layer_req_ready[4]), .layer4_req_row ('0), .layer4_req_tile ('0),
    .layer4_req_count ('0), .layer4_rsp_valid (layer_rsp_valid[4]), .layer4_rsp_ready (1'b1),
    .layer4_rsp_data (), .layer4_rsp_last (), .layer4_rsp_error (),
    .layer5_req_valid (1'b0), .layer5_req_ready (layer_req_ready[5]), .layer5_req_row ('0), .layer5_req_tile ('0),
    .layer5_req_count ('0), .layer5_rsp_valid (layer_rsp_valid[5]), .layer5_rsp_ready (1'b1),
    .layer5_rsp_data (), .layer5_rsp_last (), .layer5_rsp_error (),
    .layer6_req_valid (1'b0), .layer6_req_ready (layer_req_ready[6]), .layer6_req_row ('0), .layer6_req_tile ('0),
    .layer6_req_count ('0), .layer6_rsp_valid (layer_rsp_valid[6]), .layer6_rsp_ready (1'b1),
    .layer6_rsp_data (), .layer6_rsp_last (), .layer6_rsp_error (),
    .layer7_req_valid (1'b0), .layer7_req_ready (layer_req_ready[7]), .layer7_req_row ('0), .layer7_req_tile ('0),
    .layer7_req_count ('0), .layer7_rsp_valid (layer_rsp_valid[7]), .layer7_rsp_ready (1'b1),
    .layer7_rsp_data (), .layer7_rsp_last (), .layer7_rsp_error ()
  );

  // the control outputs, with their names
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

  assign controls = {ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid, layer_rsp_valid, layer_req_ready};

  initial begin
    for (int layer = 0; layer < 8; layer++) begin
      names[layer] = $sformatf("layer%0d_req_ready", layer);
      names[8 + layer] = $sformatf("layer%0d_rsp_valid", layer);
    end
    names[16] = "axi_arvalid";
    names[17] = "axi_rready";
    names[18] = "ahb_hreadyout";
    names[19] = "ahb_hresp";
  end

  // Look at every control output each quarter nanosecond once checking
  // starts, and note the first time that each is unknown.
  bit checking = 1'b0;
  int checks = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  string phase = "reset";
  string first_phase [CONTROLS];

  initial begin
    forever begin
      #CHECK_STEP;
      if (checking) begin
        checks++;
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(controls[index])) begin
            if (unknown_count[index] == 0) begin
              first_unknown[index] = $realtime;
              first_phase[index] = phase;
            end
            unknown_count[index]++;
          end
        end
      end
    end
  end

  // one AHB transfer of a word
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(negedge fab_clk);
    read_data = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] value;
    int polls;

    // both resets from the start, with the PLL off and no core clock
    $display("unknown: both resets low");
    #(8 * 2 * FAB_HALF);
    checking = 1'b1;
    #100;

    // release the fabric, then start the PLL at its reset divider
    phase = "bring-up";
    fab_rst_n = 1'b1;
    $display("unknown: fabric reset released at %0.1f ns", $realtime);
    #(8 * 2 * FAB_HALF);
    ahb_transfer(1'b1, 12'h000, 32'h0000_8901, value);
    polls = 0;
    do begin
      ahb_transfer(1'b0, 12'h004, '0, value);
      polls++;
      #20;
    end while (value[0] !== 1'b1 && polls < 400);
    if (value[0] !== 1'b1) begin
      $display("unknown: FAIL the PLL did not lock within %0d polls", polls);
      $finish;
    end
    $display("unknown: PLL locked at %0.1f ns", $realtime);

    // release the core and run idle
    #100;
    phase = "running";
    core_rst_n = 1'b1;
    $display("unknown: core reset released at %0.1f ns", $realtime);
    #500;
    ahb_transfer(1'b0, 12'h00C, '0, value);
    $display("unknown: STATUS reads %h at %0.1f ns", value, $realtime);
    #200;

    // report each control output
    checking = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown: FAIL %s unknown in %0d of %0d checks, first at %0.2f ns (%s)",
                 names[index], unknown_count[index], checks, first_unknown[index], first_phase[index]);
      end
    end
    if (checks == 0) begin
      $display("unknown: FAIL no check was made");
    end else if (unknown_count.sum() == 0) begin
      $display("unknown: PASS %0d control outputs known in all %0d checks from %0.1f ns to %0.1f ns",
               CONTROLS, checks, 8 * 2 * FAB_HALF, $realtime);
    end
    $finish;
  end

endmodule
