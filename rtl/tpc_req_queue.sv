// Line request input queue

module tpc_req_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [33:0] in_line,

  output logic        out_valid,
  output logic [33:0] out_line,
  input  logic        out_pop
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_q;
  logic [33:0] head;
  logic [33:0] tail;
  logic        push;

  // Ready is registered, so it falls one request late and two places are
  // needed to take one request a cycle.
  assign push = in_valid & in_ready;
  assign in_ready = ready_q & rst_n;

  always_comb begin
    count_next = count;
    if (push && !out_pop) begin
      count_next = count + 2'd1;
    end else if (!push && out_pop) begin
      count_next = count - 2'd1;
    end
  end

  // count and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b1;
    end else begin
      count <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

  // head and tail lines
  always_ff @(posedge clk) begin
    if (out_pop && count == 2'd2) begin
      head <= tail;
    end else if (push && (count == 2'd0 || out_pop)) begin
      head <= in_line;
    end

    if (push && count == 2'd1 && !out_pop) begin
      tail <= in_line;
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_line = head;

endmodule
