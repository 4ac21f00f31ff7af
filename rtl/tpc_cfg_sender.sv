// Descriptor word sender

module tpc_cfg_sender (
  input  logic        clk,
  input  logic        rst_n,

  // copied descriptor
  input  logic        valid,
  input  logic [2:0]  layer,
  input  logic [89:0] descriptor,
  output logic        done,

  // slice clocks
  input  logic [3:0]  slice_ready,
  output logic [3:0]  wake,

  // configuration bus
  output logic [3:0]  cfg_valid,
  output logic        cfg_layer,
  output logic [2:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  logic [1:0] slice;
  logic [3:0] target;
  logic send;
  logic [2:0] step;
  logic [2:0] word;
  logic [31:0] data;
  logic [3:0] valid_q;
  logic layer_q;
  logic [2:0] addr_q;
  logic [31:0] data_q;

  // pick the slice
  assign slice  = layer[2:1];
  assign target = 4'b0001 << slice;

  // hold the slice awake while its words are due
  assign wake = valid ? target : 4'b0000;
  assign send = valid & |(target & slice_ready);

  // count words 1 to 5, then word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (send) begin
      if (step == 3'd5) begin
        step <= '0;
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  assign word = (step == 3'd5) ? 3'd0 : step + 3'd1;
  assign done = send & (step == 3'd5);

  // select the word
  always_comb begin
    case (word)
      3'd0:    data = {30'b0, descriptor[1:0]};
      3'd1:    data = descriptor[33:2];
      3'd2:    data = {30'b0, descriptor[35:34]};
      3'd3:    data = {12'b0, descriptor[55:36]};
      3'd4:    data = descriptor[87:56];
      default: data = {30'b0, descriptor[89:88]};
    endcase
  end

  // register the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= send ? target : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      layer_q <= layer[0];
      addr_q  <= word;
      data_q  <= data;
    end
  end

  assign cfg_valid = valid_q;
  assign cfg_layer = layer_q;
  assign cfg_addr  = addr_q;
  assign cfg_data  = data_q;

endmodule
