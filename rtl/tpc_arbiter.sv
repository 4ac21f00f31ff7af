// Line request arbiter

module tpc_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // slice line requests
  input  logic [3:0]      slice_req_valid,
  output logic [3:0]      slice_req_ready,
  input  logic [3:0][33:0] slice_req_line,

  // room in the read address queue
  input  logic            enable,

  // lookup stage 1
  output logic            lookup_valid,
  output logic [1:0]      lookup_slice,
  output logic [33:0]     lookup_line,
  output logic [6:0]      lookup_set,

  output logic            busy,
  output logic [3:0]      queued
);

  logic [3:0]       head_valid;
  logic [3:0][33:0] head_line;
  logic [3:0]       pop;
  logic [3:0]       request;
  logic [1:0]       last;
  logic             found;
  logic [1:0]       winner;
  logic [33:0]      line;

  // input queues
  for (genvar s = 0; s < 4; s++) begin : g_queue
    tpc_req_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(slice_req_valid[s]),
      .in_ready(slice_req_ready[s]),
      .in_line(slice_req_line[s]),
      .out_valid(head_valid[s]),
      .out_line(head_line[s]),
      .out_pop(pop[s])
    );
  end

  assign request = head_valid & {4{enable}};

  // round robin from the slice after the last winner
  always_comb begin
    found = 1'b0;
    winner = last;
    for (int step = 1; step <= 4; step++) begin
      if (!found && request[2'(last + step)]) begin
        found = 1'b1;
        winner = 2'(last + step);
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[winner] = found;
  end

  assign line = head_line[winner];

  // stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      last <= 2'd3;
    end else begin
      lookup_valid <= found;
      if (found) begin
        last <= winner;
      end
    end
  end

  // Fold four 7-bit fields of the line address into the set so that
  // surfaces 1 MB apart, or walked down a column, spread over the sets.
  always_ff @(posedge clk) begin
    if (found) begin
      lookup_slice <= winner;
      lookup_line <= line;
      lookup_set <= line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21];
    end
  end

  assign busy = (|head_valid) | lookup_valid;
  assign queued = head_valid;

endmodule
