// Slice partition: two layers

module tpc_slice #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // line requests and grants
  output logic         req_valid,
  input  logic         req_ready,
  output logic [33:0]  req_line,
  output logic         req_kind,
  input  logic         gnt_valid,
  input  logic [7:0]   gnt_index,
  input  logic         gnt_retry,

  // multicast returns
  input  logic         ret_valid,
  input  logic         ret_mask,
  input  logic [7:0]   ret_index,
  input  logic         ret_beat,
  input  logic         ret_error,
  input  logic [255:0] ret_data,

  // configuration, errors and sleep
  input  logic         cfg_valid,
  input  logic         cfg_layer,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [1:0]   err,
  input  logic         sleep_req,
  output logic         sleep_ack,

  // layer 0
  input  logic         layer0_req_valid,
  output logic         layer0_req_ready,
  input  logic [11:0]  layer0_req_row,
  input  logic [9:0]   layer0_req_tile,
  input  logic [3:0]   layer0_req_count,
  output logic         layer0_rsp_valid,
  input  logic         layer0_rsp_ready,
  output logic [255:0] layer0_rsp_data,
  output logic         layer0_rsp_last,
  output logic         layer0_rsp_error,

  // layer 1
  input  logic         layer1_req_valid,
  output logic         layer1_req_ready,
  input  logic [11:0]  layer1_req_row,
  input  logic [9:0]   layer1_req_tile,
  input  logic [3:0]   layer1_req_count,
  output logic         layer1_rsp_valid,
  input  logic         layer1_rsp_ready,
  output logic [255:0] layer1_rsp_data,
  output logic         layer1_rsp_last,
  output logic         layer1_rsp_error
);

endmodule
