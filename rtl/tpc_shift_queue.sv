// Shift register queue

module tpc_shift_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [WIDTH-1:0] words [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] later_used;
  logic [DEPTH-1:0] earlier_used;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] last_used;

  // occupancy is a thermometer code, word 0 at the head
  assign later_used = {1'b0, occupied[DEPTH-1:1]};
  assign earlier_used = {occupied[DEPTH-2:0], 1'b1};
  assign first_free = earlier_used & ~occupied;
  assign last_used = occupied & ~later_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (push && !pop) begin
      occupied <= occupied | first_free;
    end else if (pop && !push) begin
      occupied <= later_used;
    end
  end

  // shift toward the head on a pop
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (pop) begin
        if (push && last_used[position]) begin
          words[position] <= push_data;
        end else if (position < DEPTH - 1) begin
          words[position] <= words[position + 1];
        end
      end else if (push && first_free[position]) begin
        words[position] <= push_data;
      end
    end
  end

  assign head = words[0];
  assign empty = !occupied[0];

  // callers keep within the depth
  // Wait for the slice's reset pin as well. rst_n is staged from it by a
  // register without a reset, so at the first clock edge it can read 1
  // while nothing has been reset yet.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !(push && !pop && occupied[DEPTH-1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !(pop && empty));

endmodule
