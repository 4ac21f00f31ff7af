// Tile prefetch coalescer top level

module tpc_top (
  // reference, fabric and test clocks
  input  logic         ref_clk,
  input  logic         fab_clk,
  input  logic         test_clk,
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

endmodule
