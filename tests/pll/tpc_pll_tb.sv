// PLL model testbench

module tpc_pll_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime REF_PERIOD = 26.040;
  localparam realtime CFG_PERIOD = 2.500;
  localparam int LOCK_CYCLES = 64;

  logic       ref_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [7:0] cfg_div = 8'd0;
  logic       cfg_en = 1'b0;
  logic       clk_out;
  logic       lock;

  int         passed = 0;
  int         failed = 0;

  // edge records
  int         out_edges = 0;
  realtime    out_first = 0.0;
  realtime    out_last = 0.0;
  realtime    out_shortest = 1.0e9;
  realtime    out_longest = 0.0;
  realtime    out_fell = 0.0;
  realtime    lock_fell = 0.0;

  tpc_pll dut (
    .ref_clk (ref_clk),
    .clk_out (clk_out),
    .cfg_clk (cfg_clk),
    .cfg_div (cfg_div),
    .cfg_en  (cfg_en),
    .lock    (lock)
  );

  always #(REF_PERIOD / 2) ref_clk = !ref_clk;

  // The fabric clock starts a little after the reference clock so that
  // their edges coincide only now and then, as on the chip.
  initial begin
    #0.3;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  always @(posedge clk_out) begin
    if (out_edges > 0) begin
      out_shortest = ($realtime - out_last < out_shortest) ? $realtime - out_last : out_shortest;
      out_longest = ($realtime - out_last > out_longest) ? $realtime - out_last : out_longest;
    end else begin
      out_first = $realtime;
    end
    out_last = $realtime;
    out_edges = out_edges + 1;
  end

  always @(negedge clk_out) out_fell = $realtime;
  always @(negedge lock) lock_fell = $realtime;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
      $display("  ok    %s", what);
    end else begin
      failed = failed + 1;
      $display("  FAIL  %s", what);
    end
  endtask

  task automatic clear_records();
    out_edges = 0;
    out_shortest = 1.0e9;
    out_longest = 0.0;
  endtask

  // enable at a fabric edge, as the control register does
  task automatic enable(input logic [7:0] divider, output realtime enabled);
    @(posedge cfg_clk);
    #0.1;
    cfg_div = divider;
    cfg_en = 1'b1;
    enabled = $realtime;
  endtask

  task automatic measure_lock(input realtime enabled, input string label);
    realtime waited;
    wait (lock === 1'b1);
    waited = $realtime - enabled;
    $display("  lock after %0.3f ns (%0.2f reference periods)", waited, waited / REF_PERIOD);
    check(waited >= LOCK_CYCLES * REF_PERIOD, {label, ": lock not before 64 reference periods"});
    check(waited <= (LOCK_CYCLES + 1) * REF_PERIOD + 2 * CFG_PERIOD,
          {label, ": lock within 65 reference periods and two fabric periods"});
  endtask

  task automatic measure_period(input int divider, input string label);
    realtime expected;
    realtime mean;
    expected = REF_PERIOD * 5.0 / (divider + 1);
    clear_records();
    repeat (2001) @(posedge clk_out);
    mean = (out_last - out_first) / (out_edges - 1);
    $display("  clk_out period %0.4f ns (expected %0.4f), shortest %0.3f, longest %0.3f",
             mean, expected, out_shortest, out_longest);
    check(mean > expected - 0.0005 && mean < expected + 0.0005, {label, ": mean period"});
    check(out_shortest > expected - 0.0015 && out_longest < expected + 0.0015, {label, ": every period"});
  endtask

  task automatic expect_stop(input realtime changed, input realtime latency, input realtime period,
                             input string label);
    while (lock === 1'b1 && $realtime < changed + latency) begin
      @(posedge cfg_clk);
      #0.1;
    end
    check(lock === 1'b0, {label, ": lock falls in time"});
    #(REF_PERIOD);
    clear_records();
    #(20 * REF_PERIOD);
    check(out_edges == 0 && clk_out === 1'b0, {label, ": clk_out stays low"});
    check(out_fell - lock_fell < period, {label, ": clk_out stops within one period"});
  endtask

  initial begin
    realtime enabled;

    $display("tpc_pll model testbench");

    // idle before the enable
    $display("idle");
    #(100 * REF_PERIOD);
    check(lock === 1'b0 && out_edges == 0 && clk_out === 1'b0, "no clock and no lock while disabled");

    // power-up at the reset divider
    $display("enable at divider 137");
    enable(8'd137, enabled);
    measure_lock(enabled, "divider 137");
    check(out_edges == 0, "divider 137: no clk_out edge before lock");
    measure_period(137, "divider 137");
    check(lock === 1'b1, "divider 137: lock holds while enabled");

    // disable
    $display("disable");
    @(posedge cfg_clk);
    #0.1;
    cfg_en = 1'b0;
    expect_stop($realtime, CFG_PERIOD, 0.944, "disable");

    // another divider
    $display("enable at divider 99");
    enable(8'd99, enabled);
    measure_lock(enabled, "divider 99");
    measure_period(99, "divider 99");

    // a new divider while locked
    $display("divider 137 while locked");
    @(posedge cfg_clk);
    #0.1;
    cfg_div = 8'd137;
    enabled = $realtime;
    expect_stop(enabled, REF_PERIOD + 2 * CFG_PERIOD, 1.302, "new divider");
    measure_lock(enabled, "new divider");
    measure_period(137, "new divider");

    // a disable of one fabric cycle
    $display("one-cycle disable");
    @(posedge cfg_clk);
    #0.1;
    cfg_en = 1'b0;
    @(posedge cfg_clk);
    #0.1;
    cfg_en = 1'b1;
    enabled = $realtime;
    @(posedge cfg_clk);
    #0.1;
    check(lock === 1'b0, "one-cycle disable: lock falls");
    measure_lock(enabled, "one-cycle disable");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "tpc_pll model testbench failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(2000 * REF_PERIOD);
    $fatal(1, "tpc_pll model testbench timed out");
  end

endmodule
