// PLL behavioural model

module tpc_pll (
  input  logic       ref_clk,
  output logic       clk_out,
  input  logic       cfg_clk,
  input  logic [7:0] cfg_div,
  input  logic       cfg_en,
  output logic       lock
);

  localparam int LOCK_CYCLES = 64;

  // configuration side
  logic       enable = 1'b0;
  logic [7:0] divider = 8'd0;
  int         restarts = 0;

  // reference side
  realtime    ref_last = 0.0;
  realtime    ref_period = 0.0;
  int         ref_edges = 0;
  int         seen_restarts = 0;
  int         lock_restarts = 0;
  logic       counting = 1'b0;
  logic [7:0] lock_divider = 8'd0;
  logic       acquired = 1'b0;

  // output clock
  realtime    half_period;
  realtime    start;
  int         edges;

  initial begin
    lock = 1'b0;
    clk_out = 1'b0;
  end

  // sample the configuration pins
  // Every variable that the two sides share is written with a nonblocking
  // assignment, so coincident edges of ref_clk and cfg_clk give the same
  // result in any simulator.
  always @(posedge cfg_clk) begin
    enable <= (cfg_en === 1'b1);
    divider <= cfg_div;
    if (enable && (cfg_en !== 1'b1 || cfg_div !== divider)) begin
      restarts <= restarts + 1;
    end
    lock <= (cfg_en === 1'b1) && enable && acquired && restarts == lock_restarts && cfg_div === divider;
  end

  // count reference cycles towards lock
  // The count starts at the first reference edge that sees the enable, and
  // lock is acquired LOCK_CYCLES reference periods later. A disable, however
  // short, or a new divider starts it again.
  always @(posedge ref_clk) begin
    if (ref_last > 0.0) begin
      ref_period <= $realtime - ref_last;
    end
    ref_last <= $realtime;
    seen_restarts <= restarts;
    if (!enable) begin
      counting <= 1'b0;
      acquired <= 1'b0;
    end else if (!counting || restarts != seen_restarts) begin
      counting <= 1'b1;
      ref_edges <= 0;
      acquired <= 1'b0;
      lock_divider <= divider;
      lock_restarts <= restarts;
    end else if (ref_edges < LOCK_CYCLES) begin
      ref_edges <= ref_edges + 1;
      acquired <= (ref_edges == LOCK_CYCLES - 1);
    end
  end

  // run the output clock while locked
  // Edges are placed at whole multiples of the half period from the start,
  // so rounding to the time precision never accumulates. A running clock
  // finishes its high phase before it stops.
  always begin
    @(posedge lock);
    half_period = ref_period * 5.0 / (2.0 * (real'(lock_divider) + 1.0));
    start = $realtime;
    edges = 0;
    while (lock || clk_out) begin
      edges = edges + 1;
      #(start + edges * half_period - $realtime);
      if (clk_out || lock) begin
        clk_out = !clk_out;
      end
    end
  end

endmodule
